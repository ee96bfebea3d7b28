#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh
# Full build and sign-off of every level
# ==============================================================================
set -u

cd "$(dirname "$0")/.."
log_dir=build/signoff-all
mkdir -p "$log_dir"
cores=${NUM_CORES:-8}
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
        tail -n 20 "$log_dir/$name.log"
    fi
    grep -E "^(FAIL|SIGNOFF)|check_targets|scan_shift|flat_timing" "$log_dir/$name.log" | head -n 40 || true
}

# Partitions to GDS, side by side
run_step partitions make -j 2 lane-finish stats-finish NUM_CORES=$((cores / 2))
run_step partition-eco make lane-eco stats-eco NUM_CORES="$cores"
run_step partition-final make -j 2 lane-final stats-final NUM_CORES=$((cores / 2))

# Partition sign-off
for level in fht_lane fht_stats; do
    run_step "signoff-$level" signoff run "signoff/$level.toml" -j "$cores" --out "build/signoff/$level"
done

# Top on the partition views
run_step views make lane-views stats-views
run_step top make top-finish NUM_CORES="$cores"
run_step top-eco make top-eco NUM_CORES="$cores"
run_step top-final make top-final NUM_CORES="$cores"
run_step signoff-cheviot_fht signoff run signoff/cheviot_fht.toml -j "$cores" --out build/signoff/cheviot_fht

# Checks of the project's own
run_step flat-timing env FHT_INPUT=build/signoff FHT_OUT=build/flat_timing bash scripts/flat_timing.sh
run_step scan-shift make scan-shift
run_step targets make check-targets
run_step clock-report make clock-report
run_step test-table make test-table

# Summary
if [ -n "$failed_steps" ]; then
    echo "failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
