#!/usr/bin/env bash
# BOLAN-SCHED bench runs

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
period=${BENCH_PERIOD:-0.909}
target=rtl
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) target=selftest ;;
    --period) period=$2; shift ;;
    --only) only=$2; shift ;;
    *) echo "usage: $0 [--selftest] [--period NS] [--only NAME]"; exit 2 ;;
  esac
  shift
done

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=sched_reset"
  "+test=cfg_reset"
  "+test=registers"
  "+test=backpressure"
  "+test=parity"
  "+test=saturation"
  "+test=small_queues"
  "+test=displacement"
  "+test=sweep"
)

# fault, run and the message that must appear
faults=(
  "1|+test=workload|ig_upd_ready (low|high)"
  "2|+test=workload|ig_gnt_valid outside cycle 12"
  "3|+test=workload|two grants to output"
  "4|+test=workload|is not the grant of the previous slot"
  "5|+test=small_queues|grant to empty pair"
  "6|+test=small_queues|not granted within"
  "7|+test=backpressure|held against backpressure"
  "8|+test=registers|csr_rdata expected"
  "9|+test=registers|before its access"
  "10|+test=registers|no csr_ack"
  "11|+test=registers|unexpected csr_ack"
  "12|+test=sched_reset|before the block is active"
  "13|+test=backpressure|expected at least"
  "14|+test=cfg_reset|could be acknowledged, after the withdrawal"
  "15|+test=sched_reset|csr_rdata expected 00000001 got 00000000"
  "16|+test=sched_reset|before its access"
  "17|+test=sched_reset|did not fall"
  "18|+test=cfg_reset|before its own perform"
  "19|+test=cfg_reset|having been (performed|dropped)"
  "20|+test=sched_reset|cleared without a csr_ack after the withdrawal"
  "21|+test=sched_reset|cleared without a csr_ack after .* left on the idle pins"
  "22|+test=sched_reset|before its own perform .* after requests toggled"
  "23|+test=sched_reset|is neither a toggled write"
)

# vector edits: run, the entry moved (the release of a withdrawn access, of one with a
# follower raised at once or of a dropped one, or a held access's perform), cycles, and
# the message that must appear. The kinds from and upto set every edge withdrawal to at
# least or at most that many cfg_clk edges after its capture instead.
edits=(
  "cfg_reset|withdrawn|-12|before its perform"
  "cfg_reset|withdrawn|24|csr_ack high at its withdrawal"
  "cfg_reset|followed|24|outside the slot planned"
  "cfg_reset|dropped|12|not before its perform"
  "sched_reset|held|30|no sched_rst_n between"
  "cfg_reset|from|1|no request high at one cfg_clk edge only"
  "cfg_reset|upto|1|no request lowered on the second cfg_clk edge"
  "sched_reset|toggled|3|no request performed early in a cfg_clk cycle"
)

passed=0
failed=0
mkdir -p "$build/$target/logs"

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# regenerate the vectors
echo "bench: generating vectors"
if ! python3 tests/cases/generate.py; then
  echo "bench: vector generation failed"
  failed=${#runs[@]}
  finish
fi

# collect the sources
if [ "$target" = selftest ]; then
  sources=(tb/selftest/bolan_playback.sv)
else
  if [ ! -f design.json ]; then
    echo "bench: design.json missing"
    failed=${#runs[@]}
    finish
  fi
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  sources=(tb/cells/ICGx1_ASAP7_75t_R.v model/fakeram_32x46.v "${sources[@]}")
fi
for file in "${sources[@]}" tb/bolan_sched_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "bench: missing source $file"
    failed=${#runs[@]}
    finish
  fi
done

# build the bench
echo "bench: building against $target with $threads threads"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module bolan_sched_tb --timescale 1ns/1ps -Mdir "$build/$target/obj" -o bench \
    "${sources[@]}" tb/bolan_sched_tb.sv > "$build/$target/build.log" 2>&1; then
  tail -n 20 "$build/$target/build.log"
  echo "bench: build failed"
  failed=${#runs[@]}
  finish
fi
bench="$build/$target/obj/bench"

last_line() {
  grep -v '^- ' "$1" | tail -n 1
}

run_one() {
  local args=$1 name=$2 log=$3
  local start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$bench" $args +period_ns="$period" > "$log" 2>&1
  end=$(date +%s.%N)
  elapsed=$(python3 -c "print('%.2f' % ($end - $start))")
}

# run every entry
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [ -n "$only" ] && [ "$name" != "$only" ] && continue
  log="$build/$target/logs/$name.log"
  run_one "$args" "$name" "$log"
  total=$(python3 -c "print('%.2f' % ($total + $elapsed))")
  if [ "$(last_line "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "bench: $name passed in $elapsed s $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "bench: $name FAILED in $elapsed s, log $log"
    grep -m 12 '^ERROR' "$log" | sed 's/^/    /'
  fi
done
echo "bench: run time $total s in all"

# seed faults into the stand-in, each must fail with its own message
if [ "$target" = selftest ] && [ -z "$only" ]; then
  for entry in "${faults[@]}"; do
    IFS='|' read -r fault args pattern <<< "$entry"
    log="$build/$target/logs/fault_$fault.log"
    run_one "$args +fault=$fault" "fault_$fault" "$log"
    if [ "$(last_line "$log")" = "BENCH FAIL" ] && grep -Eq "$pattern" "$log"; then
      passed=$((passed + 1))
      echo "bench: fault $fault caught ($pattern)"
    else
      failed=$((failed + 1))
      echo "bench: fault $fault NOT caught, log $log"
    fi
  done

  # register script entries moved off their plan must stop the bench
  for number in "${!edits[@]}"; do
    IFS='|' read -r case which delta pattern <<< "${edits[$number]}"
    edited=$(mktemp /tmp/bolan_edited.XXXXXX)
    python3 - "tests/cases/$case.vec" "$which" "$delta" "$edited" <<'EOF'
import sys
source, which, delta, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
lines = open(source).read().split("\n")
script = [n for n, line in enumerate(lines) if line.startswith("92 ")]
if which == "toggled":
    edited = 0
    for n in script:
        fields = lines[n].split()
        if fields[1] == "4":
            fields[7] = str(delta)
            lines[n] = " ".join(fields)
            edited += 1
    if not edited:
        sys.exit("no toggled requests in %s" % source)
    open(out, "w").write("\n".join(lines))
    sys.exit(0)
if which in ("from", "upto"):
    edited = 0
    for n in script:
        fields = lines[n].split()
        if fields[1] == "3" and int(fields[3]) & 2:
            edges = int(fields[4])
            fields[4] = str(max(edges, delta) if which == "from" else min(edges, delta))
            lines[n] = " ".join(fields)
            edited += 1
    if not edited:
        sys.exit("no edge withdrawal in %s" % source)
    open(out, "w").write("\n".join(lines))
    sys.exit(0)
for k, n in enumerate(script):
    fields = lines[n].split()
    before = lines[script[k - 1]].split()
    after = lines[script[k + 1]].split() if k + 1 < len(script) else ["92", "0"] + ["0"] * 7
    if which == "held" and fields[1] == "1" and int(fields[8]) & 8 and int(fields[7]) >= 0:
        fields[7] = str(int(fields[7]) + delta)
    elif fields[1] == "3" and which != "held" and (int(before[7]) < 0) == (which == "dropped") and \
            (which != "followed" or int(after[8]) & 16):
        fields[2] = str(int(fields[2]) + delta)
    else:
        continue
    lines[n] = " ".join(fields)
    break
else:
    sys.exit("no %s entry in %s" % (which, source))
open(out, "w").write("\n".join(lines))
EOF
    log="$build/$target/logs/edit_$((number + 1)).log"
    run_one "+test=$case +vectors=$edited" edit "$log"
    rm -f "$edited"
    case "$which" in
      from|upto) what="edge withdrawals of $case set to $which $delta edges" ;;
      toggled) what="toggled requests of $case bounded to slot $delta" ;;
      *) what="$which entry of $case moved by $delta cycles" ;;
    esac
    if [ "$(last_line "$log")" = "BENCH FAIL" ] && grep -q "$pattern" "$log"; then
      passed=$((passed + 1))
      echo "bench: $what caught ($pattern)"
    else
      failed=$((failed + 1))
      echo "bench: $what NOT caught, log $log"
    fi
  done

  # a damaged vector file must stop the bench
  damaged=$(mktemp /tmp/bolan_damaged.XXXXXX)
  head -c 30000 tests/cases/workload.vec > "$damaged"
  log="$build/$target/logs/damaged.log"
  run_one "+test=workload +vectors=$damaged" damaged "$log"
  rm -f "$damaged"
  if [ "$(last_line "$log")" = "BENCH FAIL" ] && grep -q "unparsed" "$log"; then
    passed=$((passed + 1))
    echo "bench: damaged vector file caught"
  else
    failed=$((failed + 1))
    echo "bench: damaged vector file NOT caught, log $log"
  fi
fi

finish
