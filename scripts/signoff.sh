#!/usr/bin/env bash
# BOLAN-SCHED sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG_1G1=signoff/bolan_sched_1g1.toml
CONFIG_1G2=signoff/bolan_sched_1g2.toml
FIT_CONFIG=signoff/bolan_sched_1g2_fit.toml
OUT=build/release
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

# Build both grades from their copies to the spared layout; nothing below runs on a stale
# layout
step grade11 make grade11-source grade11-eco grade11-stages
if [ $failed -eq 0 ]; then
    step grade11_spares make grade11-spare-plan grade11-spare-layout grade11-spare-gds grade11-spare-record
fi
if [ $failed -eq 0 ]; then
    step grade make grade-source grade-eco grade-stages
fi
if [ $failed -eq 0 ]; then
    step grade_spares make grade-spare-plan grade-spare-layout grade-spare-gds grade-spare-record
fi
if [ $failed -ne 0 ]; then
    echo "signoff: a flow or a spare stage failed, so nothing was signed off"
    exit 1
fi

# The whole sign-off run of each grade, both modes, on 4 cores, one after the other;
# RECORD=1 renews runs/signoff.csv
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi
# Only SIGNOFF PASS passes this step; OPEN lists the misses in tb/pending
full_run() {
    local config=$1
    local name=$2
    signoff run "$config" -j 4 --out "build/signoff/full_$name" "${record[@]}" || return 1
    grep -q '^SIGNOFF PASS' "$OUT/signoff_$name.log"
}
step signoff_1g1 full_run "$CONFIG_1G1" 1g1
step signoff_1g2 full_run "$CONFIG_1G2" 1g2

# Targets that sign-off does not measure, on each spared layout and its copy
for grade in grade11 grade; do
    step ${grade}_targets make $grade-spare-targets
    step ${grade}_layers make $grade-spare-layers
    step ${grade}_bound make $grade-bound BOUND_RTL_DIR=build/$grade/src/rtl
    step ${grade}_startup make $grade-startup STARTUP_RTL_DIR=build/$grade/src/rtl
    step ${grade}_scan make $grade-spare-scan
    step ${grade}_equivalence make $grade-spare-equiv
done
step reset_state make grade-reset-state
step model_check make port-model-check

# The 1.2 GHz grade in the 1.1 GHz grade's place: ports, pins, pin order and outline by
# sign-off's frozen check, and the two abstracts
fit_run() {
    signoff run "$FIT_CONFIG" --only frozen -j 2 --out build/signoff/fit_1g2 || return 1
    grep -q '^PASS  frozen' "$OUT/fit.log"
}
step fit fit_run
step abstract bash -c 'make grade11-views && make grade-views && \
    python3 grade/lef_compare.py build/grade11/views/bolan_sched.lef build/grade/views/bolan_sched.lef'

echo "signoff: logs in $OUT, sign-off reports in build/signoff/full_1g1 and build/signoff/full_1g2"
for name in 1g1 1g2; do
    grep -h '^SIGNOFF ' "$OUT/signoff_$name.log" || echo "signoff: no verdict line in $OUT/signoff_$name.log"
done
if [ $failed -ne 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
