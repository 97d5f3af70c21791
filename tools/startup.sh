#!/usr/bin/env bash
# Four-state start-up run

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${STARTUP_BUILD:-build/verif/startup}
rtl_dir=${STARTUP_RTL_DIR:-}
timeout_s=${STARTUP_TIMEOUT:-1200}
threads=${STARTUP_THREADS:-4}
poppy=${POPPY:-$(command -v poppy)}

fail() {
  echo "startup: $*"
  echo "STARTUP FAIL"
  exit 1
}

[ -n "$poppy" ] && [ -x "$poppy" ] || fail "poppy is not on PATH"
mkdir -p "$build" || fail "cannot make $build"

# Collect the sources from design.json, from another folder if one is given
python3 - "$rtl_dir" > "$build/files.f" <<'EOF' || fail "cannot list the sources"
import json, os, sys
rtl_dir = sys.argv[1]
design = json.load(open("design.json"))
files = ["tb/cells/ICGx1_ASAP7_75t_R.v", "model/fakeram_32x46.v"]
for name in design["files"]:
    if rtl_dir:
        name = os.path.join(rtl_dir, os.path.basename(name))
    files.append(name)
files.append("tests/startup_tb.sv")
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"startup: missing {name}")
    print(name)
EOF
echo "startup: $(wc -l < "$build/files.f") sources${rtl_dir:+ (RTL from $rtl_dir)}"

# Compile and run in four states from X
echo "startup: poppy sim, $threads threads, time-out ${timeout_s} s"
start=$(date +%s)
timeout "$timeout_s" "$poppy" sim -f "$build/files.f" --top startup_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" --cache "$build/cache" 2>&1 | tee "$build/startup.log"
status=${PIPESTATUS[0]}
echo "startup: simulator exit $status after $(( $(date +%s) - start )) s"

[ "$status" -ne 124 ] || fail "time-out after ${timeout_s} s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
grep -qx "STARTUP PASS" "$build/startup.log" || fail "no STARTUP PASS line in $build/startup.log"
grep -q "STARTUP FAIL" "$build/startup.log" && fail "the harness reported a failure"
echo "STARTUP PASS"
