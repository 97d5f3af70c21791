#!/usr/bin/env bash
# BOLAN-SCHED sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/bolan_sched_spares.toml
OUT=build/release
SIGNOFF_OUT=build/signoff/full_spares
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

# Build release 1.0 to GDS, then the ECO of release 1.1 on its database, then the spare
# stage of release 1.2 on that; nothing below runs on a stale layout
step flow make final
if [ $failed -eq 0 ]; then
    step eco make eco-source eco-synth eco-layout eco-gds eco-picture
fi
if [ $failed -eq 0 ]; then
    step spares make spare-plan spare-layout spare-gds spare-record
fi
if [ $failed -ne 0 ]; then
    echo "signoff: the flow, the ECO or the spare stage failed, so nothing was signed off"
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

# Targets that sign-off does not measure, on the spared layout and the patched RTL
step targets make spare-targets
step layers make spare-layers
step bound make eco-bound
step startup make eco-startup
step scan make spare-scan

echo "signoff: logs in $OUT, sign-off report in $SIGNOFF_OUT"
grep -h '^SIGNOFF ' "$OUT/signoff.log" || echo "signoff: no verdict line in $OUT/signoff.log"
if [ $failed -ne 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
