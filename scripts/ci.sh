#!/usr/bin/env bash
# BOLAN-SCHED continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/bolan_sched.toml
RESULTS=build/flow/orfs/results/asap7/bolan_sched/base
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name: started"
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - started)) s, last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log" | sed 's/^/    /'
    fi
}

# Judge a sign-off run by its exit code and its verdict line
signoff_step() {
    local log=$1
    shift
    signoff run "$CONFIG" "$@" > "$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    if [ $status -ne 0 ]; then
        return 1
    fi
    if grep -q '^FAIL ' "$log"; then
        return 1
    fi
    grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

# Check the tools that every step needs
step tools bash -c 'for tool in signoff verilator openroad python3 make; do command -v $tool || exit 1; done'

# Function checks on the RTL run beside the flow, on 4 of the 15 cores
echo "ci: function: started beside the flow"
function_started=$SECONDS
signoff_step "$OUT/function.signoff.log" --only lock,design,bench,mutants -j 4 \
    --out build/signoff/ci_function > "$OUT/function.log" 2>&1 &
function_job=$!

# Flow at full size, as far as it goes, on 8 cores
step flow make place report

# Constraints and taps on the placed design
step early signoff_step "$OUT/early.signoff.log" --early "$RESULTS/3_place.def" -j 4 --out build/signoff/ci_early

# Floorplan and scan targets of the placed design
step floorplan make check

# Equivalence of the last netlist of the flow with the RTL
step equivalence make equiv

# Scan shift through every chain of the last netlist
step scan make scan

# Four-state start-up through each reset
step startup make startup

# Collect the function checks
if wait $function_job; then
    passed=$((passed + 1))
    echo "ci: function: passed in $((SECONDS - function_started)) s"
else
    failed=$((failed + 1))
    failures+=(function)
    echo "ci: function: FAILED in $((SECONDS - function_started)) s, last lines of $OUT/function.log:"
    tail -n 25 "$OUT/function.log" | sed 's/^/    /'
fi

echo "ci: logs in $OUT"
if [ $failed -ne 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
