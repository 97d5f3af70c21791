#!/usr/bin/env bash
# BOLAN-SCHED continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

GRADE11_CONFIG=signoff/bolan_sched_1g1.toml
GRADE_CONFIG=signoff/bolan_sched_1g2.toml
GRADE11_RESULTS=build/grade11/flow/orfs/results/asap7/bolan_sched/base
GRADE_RESULTS=build/grade/flow/orfs/results/asap7/bolan_sched/base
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

# Start a step in the background; it notes the second at which it ended
declare -A job_of started_at
background() {
    local name=$1
    shift
    echo "ci: $name: started beside the others"
    started_at[$name]=$SECONDS
    rm -f "$OUT/$name.ended"
    ( "$@" > "$OUT/$name.log" 2>&1; status=$?; echo $SECONDS > "$OUT/$name.ended"; exit $status ) &
    job_of[$name]=$!
}

# Wait for a step that ran in the background, count it
collect() {
    local name=$1
    local status=0
    wait "${job_of[$name]}" || status=$?
    local ended
    ended=$(cat "$OUT/$name.ended" 2>/dev/null || echo $SECONDS)
    local took=$((ended - started_at[$name]))
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $took s, ended at $ended s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $took s, ended at $ended s, last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log" | sed 's/^/    /'
    fi
}

# Judge a sign-off run by its exit code and its verdict line
signoff_step() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" > "$log" 2>&1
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
step tools bash -c 'for tool in signoff verilator openroad python3 make patch; do command -v $tool || exit 1; done'

# Stop at once on a short disk: one run writes about 12 GB, and a full disk fails every
# step with no sign of the cause
CI_DISK_GB=${CI_DISK_GB:-25}
step disk bash -c "free=\$(df --output=avail -BG build/ | tail -n 1 | tr -dc 0-9); \
    echo \"build/ has \$free GB free, $CI_DISK_GB GB needed\"; [ \"\$free\" -ge $CI_DISK_GB ]"
if [ $failed -ne 0 ]; then
    echo "ci: failed: ${failures[*]}"
    exit 1
fi

# Each grade's copy, with sign-off's function checks on it beside the flow, on 3 cores each
step grade11_source make grade11-source
background grade11_function signoff_step "$GRADE11_CONFIG" "$OUT/grade11_function.signoff.log" \
    --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_grade11_function
step grade_source make grade-source grade-constraints-check
background grade_function signoff_step "$GRADE_CONFIG" "$OUT/grade_function.signoff.log" \
    --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_grade_function

# The model's rule for withdrawn accesses, on both copies
step model_check make port-model-check

# The 1.2 GHz grade's reset-state run, which must fail on release 1.1's copy at its period
step grade_reset_state make grade-reset-state
step grade_reset_state_unchanged bash -c '! make grade-reset-state-unchanged > build/ci/reset_state_unchanged.out 2>&1 && \
    grep -q "^RESET_STATE FAIL: [1-9]" build/ci/reset_state_unchanged.out'

# The 1.1 GHz grade's flow at full size through placement, on 8 cores, its early check of
# the constraints and taps beside the rest, then routing with no overflow and no router
# violation, the timing ECO and the spare stage with its record
step grade11_place make grade11-place
background grade11_early signoff_step "$GRADE11_CONFIG" "$OUT/grade11_early.signoff.log" \
    --early "$GRADE11_RESULTS/3_place.def" -j 2 --out build/signoff/ci_grade11_early
step grade11_route make grade11-eco-database
step grade11_spares make grade11-spare-plan grade11-spare-layout grade11-spare-gds grade11-spare-record

# Sign-off's routing check, and its placement, frozen, slack, bench and goals checks, on
# the spared layout beside the 1.2 GHz grade's flow. The routing check works through its
# windows one after another for about 17 minutes, so it runs on its own. Unconstrained
# ends and exceptions that match nothing are judged by the early check.
background grade11_routing signoff_step "$GRADE11_CONFIG" "$OUT/grade11_routing.signoff.log" --only routing -j 4 \
    --out build/signoff/ci_grade11_routing
background grade11_layout signoff_step "$GRADE11_CONFIG" "$OUT/grade11_layout.signoff.log" \
    --only placement,frozen,slack,bench,goals -j 4 --out build/signoff/ci_grade11_layout

# The same flow for the 1.2 GHz grade
step grade_place make grade-place
background grade_early signoff_step "$GRADE_CONFIG" "$OUT/grade_early.signoff.log" \
    --early "$GRADE_RESULTS/3_place.def" -j 2 --out build/signoff/ci_grade_early
step grade_route make grade-eco-database
step grade_spares make grade-spare-plan grade-spare-layout grade-spare-gds grade-spare-record

# The 1.1 GHz grade's own checks: floorplan, scan and grid targets of the placed and the
# spared design, the layers of the GDS, equivalence of the timing ECO's and the spared
# netlists with the copy's RTL, scan shift, start-up from X and the condition-bit bound
step grade11_floorplan make grade11-check
step grade11_targets make grade11-spare-targets
step grade11_layers make grade11-spare-layers
step grade11_equivalence make grade11-equiv VERIF_ODB="$GRADE11_RESULTS/7_eco.odb"
step grade11_spare_equivalence make grade11-spare-equiv
step grade11_scan make grade11-spare-scan
step grade11_startup make grade11-startup STARTUP_RTL_DIR=build/grade11/src/rtl
step grade11_bound make grade11-bound BOUND_RTL_DIR=build/grade11/src/rtl
collect grade11_layout
collect grade11_routing

# The 1.2 GHz grade's sign-off layout checks, and the same own checks beside them, with
# the hand mutants of the two merge lines that release 1.1 changed
background grade_routing signoff_step "$GRADE_CONFIG" "$OUT/grade_routing.signoff.log" --only routing -j 4 \
    --out build/signoff/ci_grade_routing
background grade_layout signoff_step "$GRADE_CONFIG" "$OUT/grade_layout.signoff.log" \
    --only placement,frozen,slack,bench,goals -j 4 --out build/signoff/ci_grade_layout
background eco_mutants make eco-mutants
step grade_floorplan make grade-check
step grade_targets make grade-spare-targets
step grade_layers make grade-spare-layers
step grade_equivalence make grade-equiv VERIF_ODB="$GRADE_RESULTS/7_eco.odb"
step grade_spare_equivalence make grade-spare-equiv
step grade_scan make grade-spare-scan
step grade_startup make grade-startup STARTUP_RTL_DIR=build/grade/src/rtl
step grade_bound make grade-bound BOUND_RTL_DIR=build/grade/src/rtl
collect grade_layout
collect grade_routing
collect eco_mutants

# Collect the early and the function checks
collect grade11_early
collect grade_early
collect grade11_function
collect grade_function

echo "ci: logs in $OUT, done in $SECONDS s"
if [ $failed -ne 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
