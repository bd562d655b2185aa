#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_test.sh  Landing checks: function, model, flow to placement
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Step runner
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# Function checks of release 2.4 and of 2.1 run beside the layout flow, on
# their own cores. Each background step counts on top of the totals at its
# start. Those of 2.0, 1.1 and 1.0 run with their sign-off (make signoff-2.0,
# signoff-1.1 and signoff-1.0), to keep within the time of a landing.
base_passed=$passed
base_failed=$failed
function_steps=(function function_2.1)
function_targets=(function function-2.1)
function_jobs=()
for index in "${!function_steps[@]}"; do
    name=${function_steps[$index]}
    ( step "$name" make --no-print-directory "${function_targets[$index]}" THREADS=4 > "$log_dir/$name.step" 2>&1
      echo "$passed $failed" > "$log_dir/$name.count" ) &
    function_jobs+=($!)
done

# The flow through global placement of 2.3, whose routed database ECO 3
# turns into 2.4, with its own checks; the synthesis of 2.4's sources, from
# which the ECO's cones come, proved equal to their RTL; and the flows of
# releases 2.1 and 2.0, which must still build and prove equal to their RTL
step model make --no-print-directory model-test
step stream_latency make --no-print-directory stream-latency
step bench_probes make --no-print-directory bench-probes
step bench_probes_bad_input make --no-print-directory bench-probes-test
step eco3_bench_cases make --no-print-directory eco3-bench-test
step rtl_equivalence make --no-print-directory rtl-equiv
step rtl_equivalence_bad_input make --no-print-directory rtl-equiv-test
step place make --no-print-directory r23-place
step equivalence make --no-print-directory r23-equiv
step early make --no-print-directory r23-early
step floorplan make --no-print-directory r23-check_floorplan
step floorplan_bad_input make --no-print-directory r23-check_floorplan_test
step enables make --no-print-directory r23-enable-check
step enables_bad_input make --no-print-directory r23-enable-check-test
step eco3_synthesis_equivalence make --no-print-directory eco3-synth-equiv
step place_2.1 make --no-print-directory lp-place
step equivalence_2.1 make --no-print-directory lp-equiv
step place_2.0 make --no-print-directory g100-place
step equivalence_2.0 make --no-print-directory g100-equiv

wait "${function_jobs[@]}"
for name in "${function_steps[@]}"; do
    cat "$log_dir/$name.step"
    read function_passed function_failed < "$log_dir/$name.count"
    passed=$((passed + function_passed - base_passed))
    failed=$((failed + function_failed - base_failed))
    if grep -q FAIL "$log_dir/$name.step"; then
        failures+=("$name")
    fi
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
