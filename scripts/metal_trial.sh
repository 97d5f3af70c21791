#!/usr/bin/env bash
# Sign-off checks of the metal-only trial, and the DRC windows that hold its changed nets
#
# The trial is a run record, not a release: its configuration is run with --only, each
# run in a folder of its own. The DRC runs once more with each further seed, since the
# deck sees only a sample of the windows.

set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/bolan_sched_metal_trial.toml
RESULTS=build/flow/orfs/results/asap7/bolan_sched/base
REPORTS=build/flow/orfs/reports/asap7/bolan_sched/base
OUT=build/trial
SEEDS=${TRIAL_SEEDS:-"1 2 3"}
CORES=${TRIAL_CORES:-6}
mkdir -p "$OUT"

failed=0
run() {
    local name=$1
    shift
    local started=$SECONDS
    signoff run "$CONFIG" "$@" > "$OUT/$name.log" 2>&1
    local status=$?
    echo "trial: $name: exit $status in $((SECONDS - started)) s"
    grep -E '^(PASS|FAIL|N/A) |^SIGNOFF |^figures:|^ +note:' "$OUT/$name.log" | sed 's/^/    /'
    if [ $status -ne 0 ] || grep -q '^FAIL ' "$OUT/$name.log" || ! grep -q '^SIGNOFF ' "$OUT/$name.log"; then
        failed=$((failed + 1))
    fi
}

run checks --only frozen,equiv,slack,routing,lvs,drc -j "$CORES" --out build/signoff/trial_checks
drc_folders=("0=build/signoff/trial_checks/drc")
for seed in $SEEDS; do
    run "drc_seed_$seed" --only drc --seed "$seed" -j "$CORES" --out "build/signoff/trial_drc_$seed"
    drc_folders+=("$seed=build/signoff/trial_drc_$seed/drc")
done

python3 spares/drc_windows.py --def "$RESULTS/9_trial_metal.def" --nets "$REPORTS/9_trial_metal_nets.rpt" \
    --gds "$RESULTS/9_trial_metal.gds" --drc "${drc_folders[@]}" --out "$OUT/drc_windows.rpt" || failed=$((failed + 1))

echo "trial: $failed runs failed; logs in $OUT"
[ $failed -eq 0 ]
