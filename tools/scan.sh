#!/usr/bin/env bash
# Scan shift run on a netlist

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=""
report=""
build=build/verif/scan
threads=4
timeout_s=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift ;;
    --report) report=$2; shift ;;
    --build) build=$2; shift ;;
    --threads) threads=$2; shift ;;
    --timeout) timeout_s=$2; shift ;;
    *) echo "usage: $0 --netlist FILE --report FILE [--build DIR] [--threads N] [--timeout S]"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

poppy=${POPPY:-$(command -v poppy)}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -n "$poppy" ] && [ -x "$poppy" ] || fail "poppy is not on PATH"
[ -n "$netlist" ] && [ -s "$netlist" ] || fail "no netlist ${netlist:-given}"
[ -n "$report" ] && [ -s "$report" ] || fail "no chain report ${report:-given}"
[ -d "$kit" ] || fail "no cell models in $kit"
mkdir -p "$build/cells" || fail "cannot make $build"

# The kit has RVT cell models only, so the LVT and SLVT names are made from them at run time
models=()
for file in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
            asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
  [ -f "$kit/$file.v" ] || fail "missing $kit/$file.v"
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/$file.v" > "$build/cells/${file}_$vt.v" || fail "cannot copy $file.v"
    models+=("$build/cells/${file}_$vt.v")
  done
done
echo "scan: ${#models[@]} cell model files in $build/cells"

# Trace the chains and write their lengths and inversions for the harness
echo "scan: tracing the chains of $netlist"
python3 tests/scan_chains.py --models "${models[@]}" model/fakeram_32x46.v --report "$report" \
  --header "$build/scan_chains.svh" "$netlist" 2>&1 | tee "$build/chains.log"
trace_status=${PIPESTATUS[0]}
[ -s "$build/scan_chains.svh" ] || fail "no chain header written"

# Shift through all chains at once, from X
printf '%s\n' "${models[@]}" model/fakeram_32x46.v "$netlist" tests/scan_shift_tb.sv > "$build/files.f"
echo "scan: poppy sim, $threads threads, time-out ${timeout_s} s"
start=$(date +%s)
timeout "$timeout_s" "$poppy" sim -f "$build/files.f" --top scan_shift_tb -nospecify +incdir+"$build" \
  --seed 1 --threads "$threads" --build-threads "$threads" --cache "$build/cache" 2>&1 | tee "$build/shift.log"
sim_status=${PIPESTATUS[0]}
echo "scan: simulator exit $sim_status after $(( $(date +%s) - start )) s"

[ "$trace_status" -eq 0 ] || fail "the traced chains differ from the report"
[ "$sim_status" -ne 124 ] || fail "time-out after ${timeout_s} s"
[ "$sim_status" -eq 0 ] || fail "simulator exit $sim_status"
grep -qx "SCAN SHIFT PASS" "$build/shift.log" || fail "no SCAN SHIFT PASS line in $build/shift.log"
echo "SCAN PASS"
