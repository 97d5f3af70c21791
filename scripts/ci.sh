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

# Wait for a step that ran in the background, count it
collect() {
    local name=$1 job=$2 started=$3
    if wait "$job"; then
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

# Stop at once on a short disk: one run writes about 12 GB, and a full disk fails every
# step with no sign of the cause
CI_DISK_GB=${CI_DISK_GB:-25}
step disk bash -c "free=\$(df --output=avail -BG build/ | tail -n 1 | tr -dc 0-9); \
    echo \"build/ has \$free GB free, $CI_DISK_GB GB needed\"; [ \"\$free\" -ge $CI_DISK_GB ]"
if [ $failed -ne 0 ]; then
    echo "ci: failed: ${failures[*]}"
    exit 1
fi

# Function checks on the RTL run beside the flow, on 4 of the 15 cores
echo "ci: function: started beside the flow"
function_started=$SECONDS
signoff_step "$OUT/function.signoff.log" --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_function > "$OUT/function.log" 2>&1 &
function_job=$!

# Flow at full size through placement and the placed DEF, on 8 cores
step place make place

# Constraints and taps on the placed design, beside the rest of the flow
echo "ci: early: started beside the flow"
early_started=$SECONDS
signoff_step "$OUT/early.signoff.log" --early "$RESULTS/3_place.def" -j 4 \
    --out build/signoff/ci_early > "$OUT/early.log" 2>&1 &
early_job=$!

# Placed timing and routability, on 2 cores beside the flow
echo "ci: report: started beside the flow"
report_started=$SECONDS
make report REPORT_THREADS=2 > "$OUT/report.log" 2>&1 &
report_job=$!

# Clock tree, routing with no overflow and no router violation, and the timing ECO
step route make eco-database

# Placement, macros, supplies, routing and slack of the routed design, beside the GDS and
# the checks below; a failure passes only where signoff/pending lists it. Unconstrained
# ends and exceptions that match nothing are judged by the early check: on the routed
# design, with parasitics, those two checks took another 37 minutes. The routing check
# works through its windows one after another on 4 threads for about 17 minutes, so it
# starts first, in a run of its own, beside the six timing runs of the slack check.
echo "ci: routing: started beside the checks"
routing_started=$SECONDS
signoff_step "$OUT/routing.signoff.log" --only routing -j 4 \
    --out build/signoff/ci_routing > "$OUT/routing.log" 2>&1 &
routing_job=$!
echo "ci: layout: started beside the checks"
layout_started=$SECONDS
signoff_step "$OUT/layout.signoff.log" --only placement,macros,grid,slack -j 6 \
    --out build/signoff/ci_layout > "$OUT/layout.log" 2>&1 &
layout_job=$!

# GDS of the routed design, with no shape above M7
step gds make eco

# Floorplan, scan and grid targets of the placed and the routed design, and the layers of the GDS
collect report $report_job $report_started
step floorplan make check
step targets make check CHECK_DEF="$RESULTS/7_eco.def" CHECK_STAGE=final
step layers make layers

# Equivalence of the routed netlist with the RTL
step equivalence make equiv VERIF_ODB="$RESULTS/7_eco.odb"

# Scan shift through every chain of the routed netlist
step scan make scan VERIF_ODB="$RESULTS/7_eco.odb"

# Four-state start-up through each reset, and the update to condition-bit bound
step startup make startup
step bound make bound

# Collect the layout and routing checks
collect layout $layout_job $layout_started
collect routing $routing_job $routing_started

# Collect the early sign-off
collect early $early_job $early_started

# Collect the function checks
collect function $function_job $function_started

echo "ci: logs in $OUT"
if [ $failed -ne 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
