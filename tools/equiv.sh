#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=""
synth=""
rtl=""
build=build/verif/equiv
platform=build/flow/platform/asap7_m7
threads=4
wall=3600
signature=build/flow/signatures/synth
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift ;;
    --synth) synth=$2; shift ;;
    --rtl) rtl=$2; shift ;;
    --build) build=$2; shift ;;
    --platform) platform=$2; shift ;;
    --threads) threads=$2; shift ;;
    --wall) wall=$2; shift ;;
    --signature) signature=$2; shift ;;
    *) echo "usage: $0 --netlist FILE --synth FILE --rtl 'FILES' [--build DIR] [--platform DIR] [--threads N] [--wall S] [--signature FILE]"
       exit 2 ;;
  esac
  shift
done

fail() {
  echo "equiv: $*"
  echo "EQUIV FAIL"
  exit 1
}

gatesyn=${GATESYN:-$(command -v gatesyn)}
eqcheck=${EQCHECK:-$(command -v eqcheck)}
[ -n "$gatesyn" ] && [ -x "$gatesyn" ] || fail "gatesyn is not on PATH"
[ -n "$eqcheck" ] && [ -x "$eqcheck" ] || fail "eqcheck is not on PATH"

# Check the inputs
[ -n "$netlist" ] && [ -s "$netlist" ] || fail "no layout netlist ${netlist:-given}"
[ -n "$synth" ] && [ -s "$synth" ] || fail "no synthesis netlist ${synth:-given}"
[ -n "$rtl" ] || fail "no RTL given"
for file in $rtl model/fakeram_32x46.v; do
  [ -f "$file" ] || fail "missing $file"
done
lib_dir=$platform/lib/NLDM
libs=()
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=($lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)
  done
  libs+=($lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "missing Liberty $lib"
done
[ ${#libs[@]} -eq 15 ] || fail "expected 15 Liberty files in $lib_dir, found ${#libs[@]}"

# Tell when the RTL differs from what synthesis last read
if [ -f "$signature" ]; then
  changed=$(for file in $rtl; do grep -q "^$(sha256sum "$file" | cut -c1-64)  " "$signature" || echo "$file"; done)
  if [ -n "$changed" ]; then
    echo "equiv: note: these RTL files differ from those of the last synthesis:" $changed
  fi
fi

# The checker refuses paths through symbolic links and inputs in its working folder
mkdir -p "$build" || fail "cannot make $build"
work=$(realpath "$build")
rm -rf "$work/rtl_synth" "$work/synth_layout"
mkdir -p "$work/rtl_synth/in" "$work/synth_layout/in"
echo "equiv: RTL to $synth to $netlist"
echo "equiv: working folder $work"

# Copy of a netlist without scan_out, whose buffers stay and drive nothing
drop_scan_out() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+bolan_sched\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv: no module bolan_sched in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in names:
    sys.exit(f"equiv: scan_out is not a port of {source}")
names.remove("scan_out")
end = text.index("endmodule", header.end())
body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?\[15:0\]\s*)scan_out\s*;", r"\1wire\2scan_out;",
                      text[header.end():end], count=1, flags=re.M)
if count != 1:
    sys.exit(f"equiv: no output declaration of scan_out in {source}")
open(target, "w").write(text[:header.start(1)] + ",\n    ".join(names) + ");" + body + text[end:])
PYTHON
}

# Job in a folder, with the given inputs, both clocks, scan and test mode off, registers free
write_job() {
  local folder=$1 golden=$2 candidate=$3 boxes=$4
  {
    echo "input_paths:"
    echo "  - ['in/$golden', 'in/$boxes']"
    echo "  - ['in/$candidate', 'in/$boxes']"
    echo "verilog_design1_top: 'bolan_sched'"
    echo "verilog_design2_top: 'bolan_sched'"
    echo "liberty_files:"
    for lib in "${libs[@]}"; do
      echo "  - '$(realpath "$lib")'"
    done
    echo "mode: replace"
    if [ "$golden" = ref.v ]; then
      echo "golden_x: free"
      echo "coarse_cells: true"
    fi
    echo "clock: ['sched_clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"
}

# Run a job and keep its failure
run_job() {
  local folder=$1 title=$2 status verdict
  echo "equiv: $title: eqcheck, $threads threads, at most $wall s"
  local start=$(date +%s)
  (cd "$folder" && timeout $((wall + 600)) "$eqcheck" --config job.yaml) 2>&1 | tee "$folder/eqcheck.out"
  status=${PIPESTATUS[0]}
  echo "equiv: $title: exit $status after $(( $(date +%s) - start )) s"
  grep -h "Verdict:" "$folder/eqcheck.out" | tail -1 | sed "s/^.*Verdict:/equiv: $title: verdict:/"
  case $status in
    0) return 0 ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    3) verdict="the candidate was refused" ;;
    4) verdict="the job, a library or the golden was refused" ;;
    124) verdict="time-out" ;;
    *) verdict="eqcheck could not run (exit $status)" ;;
  esac
  failures+=("$title: $verdict")
}

# Reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference"
start=$(date +%s)
"$gatesyn" ref --top bolan_sched --lib "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib \
  --blackbox fakeram_32x46 --remove-port scan_out --findings "$work/rtl_synth/in/ref.findings" \
  -o "$work/rtl_synth/in/ref.v" model/fakeram_32x46.v $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "gatesyn ref failed"; }
[ -s "$work/rtl_synth/in/ref.v" ] && [ -s "$work/rtl_synth/in/ref.v.boxes" ] || fail "gatesyn ref wrote no reference"
grep -E '^(x|z|undriven|latch|async|full_case|parallel_case|stop) ' "$work/rtl_synth/in/ref.findings" \
  | sed 's/^/equiv: reference finding: /'
cp "$work/rtl_synth/in/ref.v.boxes" "$work/synth_layout/in/boxes.v"

drop_scan_out "$synth" "$work/rtl_synth/in/synth.v" || fail "cannot take scan_out off $synth"
cp "$work/rtl_synth/in/synth.v" "$work/synth_layout/in/synth.v"
drop_scan_out "$netlist" "$work/synth_layout/in/layout.v" || fail "cannot take scan_out off $netlist"
echo "equiv: inputs ready after $(( $(date +%s) - start )) s"

# A single job of the RTL against the placed netlist ended without an answer (exit 2 after
# 13 minutes), so the synthesis netlist that the layout started from stands between them
write_job "$work/rtl_synth" ref.v synth.v ref.v.boxes
write_job "$work/synth_layout" synth.v layout.v boxes.v
failures=()
run_job "$work/rtl_synth" "RTL to synthesis"
run_job "$work/synth_layout" "synthesis to layout"
for failure in "${failures[@]}"; do
  echo "equiv: $failure"
done
[ ${#failures[@]} -eq 0 ] || fail "${#failures[@]} of 2 jobs failed"
echo "EQUIV PASS"
