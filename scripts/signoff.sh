#!/usr/bin/env bash
# BOLAN-SCHED sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/bolan_sched.toml
RESULTS=build/flow/orfs/results/asap7/bolan_sched/base
OUT=build/release
SIGNOFF_OUT=build/signoff/full
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "signoff: $name: started"
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name: passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name: FAILED in $((SECONDS - started)) s, last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log" | sed 's/^/    /'
    fi
}

# Build the level to GDS; nothing below runs on a stale layout
step flow make final
if [ $failed -ne 0 ]; then
    echo "signoff: the flow failed, so nothing was signed off"
    exit 1
fi

# The whole sign-off run, both modes, on 4 cores; RECORD=1 renews runs/signoff.csv
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi
# Only SIGNOFF PASS passes this step; OPEN lists the misses in tb/pending
full_run() {
    signoff run "$CONFIG" -j 4 --out "$SIGNOFF_OUT" "${record[@]}" || return 1
    grep -q '^SIGNOFF PASS' "$OUT/signoff.log"
}
step signoff full_run

# Targets that sign-off does not measure
step targets make check CHECK_DEF=$RESULTS/7_eco.def CHECK_STAGE=final
step layers make layers
step bound make bound
step startup make startup
step scan make scan VERIF_ODB=$RESULTS/7_eco.odb

echo "signoff: logs in $OUT, sign-off report in $SIGNOFF_OUT"
grep -h '^SIGNOFF ' "$OUT/signoff.log" || echo "signoff: no verdict line in $OUT/signoff.log"
if [ $failed -ne 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
