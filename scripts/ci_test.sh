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

# Function checks run beside the layout flow, on their own cores
( step function make --no-print-directory function THREADS=6 > "$log_dir/function.step" 2>&1; echo "$passed $failed" > "$log_dir/function.count" ) &
function_job=$!

step model make --no-print-directory model-test
step place make --no-print-directory place
step equivalence make --no-print-directory equiv
step early make --no-print-directory early
step floorplan make --no-print-directory check_floorplan
step floorplan_bad_input make --no-print-directory check_floorplan_test

wait $function_job
cat "$log_dir/function.step"
read function_passed function_failed < "$log_dir/function.count"
passed=$((passed + function_passed))
failed=$((failed + function_failed))

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]} $(grep -q FAIL "$log_dir/function.step" && echo function)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
