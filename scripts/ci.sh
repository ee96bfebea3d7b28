#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Continuous-integration steps and their summary
# ==============================================================================
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
log_dir=build/ci
passed=0
failed=0
failed_steps=""

# Step runner
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 40 "$log_dir/$name.log"
    fi
    grep -E "^(PASS|FAIL|OPEN|NOTE|SIGNOFF)|FIGURE" "$log_dir/$name.log" | head -n 40 || true
}

# Tools
for tool in signoff verilator yosys openroad python3 make; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL  tool $tool is not installed"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Physical flow in the background
# The flow takes 8 cores and the function checks the rest.
( make ci-flow NUM_CORES=8 > "$log_dir/flow.log" 2>&1; echo $? > "$log_dir/flow.rc" ) &
flow_pid=$!

# Model and function checks
run_step model python3 model/fht_model.py
run_step xcheck bash scripts/xcheck.sh
run_step cases make check-cases
for level in fht_stats fht_lane cheviot_fht; do
    run_step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        -j 6 --out "build/signoff/function-$level"
done

# Flow result
wait "$flow_pid"
flow_rc=$(cat "$log_dir/flow.rc" 2>/dev/null || echo 1)
if [ "$flow_rc" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS  flow"
else
    failed=$((failed + 1))
    failed_steps="$failed_steps flow"
    echo "FAIL  flow"
    tail -n 60 "$log_dir/flow.log"
fi
grep -E "^(PASS|FAIL|SIGNOFF)|check_floorplan|unconstrained|WNS|TNS" "$log_dir/flow.log" | head -n 60 || true

# Summary
if [ -n "$failed_steps" ]; then
    echo "failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
