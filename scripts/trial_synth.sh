#!/usr/bin/env bash
# Trial synthesis of the committed RTL at another array count

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 2 ]; then
  echo "usage: [TRIAL_BENCH=1] $0 NAME N_ARRAYS [PATCH...]"
  exit 2
fi
name=$1
arrays=$2
shift 2

# Copy the committed tree into a folder of its own
trial=$root/build/trial/$name
rm -rf "$trial"
mkdir -p "$trial/src" "$trial/build"
git archive HEAD | tar -x -C "$trial/src"
ln -s "$trial/build" "$trial/src/build"
echo "trial: $name from commit $(git rev-parse --short HEAD) with N_ARRAYS = $arrays"

# Set the array count and apply the changes under trial
top=$trial/src/rtl/bolan_sched.sv
sed -i -E "s/(parameter int N_ARRAYS = )[0-9]+/\1$arrays/" "$top"
if ! grep -q "parameter int N_ARRAYS = $arrays\$" "$top"; then
  echo "trial: could not set N_ARRAYS in rtl/bolan_sched.sv"
  exit 1
fi
for change in "$@"; do
  echo "trial: applying $change"
  patch -d "$trial/src" -p1 --forward --quiet < "$root/$change"
done

# Run the bench on the changed RTL, with vectors that the model writes at this count
if [ "${TRIAL_BENCH:-0}" = 1 ]; then
  echo "trial: bench, log in $trial/bench.log"
  if ! (cd "$trial/src" && tb/run_bench.sh > "$trial/bench.log" 2>&1); then
    tail -n 20 "$trial/bench.log"
    echo "trial: bench failed"
    exit 1
  fi
  tail -n 1 "$trial/bench.log"
fi

# Synthesize and count by unit
echo "trial: synthesis, log in $trial/synth.log"
if ! make -C "$trial/src" synth > "$trial/synth.log" 2>&1; then
  tail -n 20 "$trial/synth.log"
  echo "trial: synthesis failed"
  exit 1
fi
python3 scripts/unit_cells.py --netlist "$trial/build/flow/synth/bolan_sched.v" \
  --liberty-dir "$trial/build/flow/platform/asap7_m7/lib/NLDM" \
  --label "$name" --json "$trial/units.json" --detail "${TRIAL_DETAIL:-0}"
