#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh
# Full build and sign-off of every level
# ==============================================================================
# Each partition runs its own chain (route, ECO, GDS, views) side by side with
# the other; the top starts when both have written their views, and each
# partition's sign-off runs beside the top's flow. A step whose database is
# up to date returns at once, so a rerun redoes only what changed, also in a
# new checkout of the same commits.
set -u

cd "$(dirname "$0")/.."

# A build folder kept from an earlier checkout is redone only where the
# inputs' content changed (commit_times.sh).
bash scripts/commit_times.sh || exit 1

log_dir=build/signoff-all
mkdir -p "$log_dir"
cores=${NUM_CORES:-14}
lane_cores=${FHT_LANE_CORES:-$((cores * 3 / 4))}
stats_cores=$((cores - lane_cores))
if [ "$stats_cores" -lt 1 ]; then stats_cores=1; fi
status_dir=$log_dir/status
rm -rf "$status_dir"
mkdir -p "$status_dir"

# Step runner: one line per step in the status folder, the step's log beside it
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" | tee "$status_dir/$name"
        grep -E "^(FAIL|SIGNOFF)|check_targets|scan_shift|flat_timing" "$log_dir/$name.log" | head -n 40 || true
        return 0
    fi
    echo "FAIL  $name ($((SECONDS - start)) s)" | tee "$status_dir/$name"
    tail -n 20 "$log_dir/$name.log"
    grep -E "^(FAIL|SIGNOFF)" "$log_dir/$name.log" | head -n 40 || true
    return 1
}

# One partition to its views; later steps need the earlier ones
partition_chain() {
    local short=$1 level=$2 threads=$3
    # A slew miss that the swap cannot mend fails the ECO step but leaves a
    # routed database, which goes on to the GDS and sign-off.
    run_step "$short-finish" make "$short-finish" NUM_CORES="$threads" &&
    { run_step "$short-eco" make "$short-eco" NUM_CORES="$threads"; true; } &&
    { run_step "$short-eco-rounds" make "$short-eco-rounds" NUM_CORES="$threads"; true; } &&
    run_step "$short-final" make "$short-final" NUM_CORES="$threads" &&
    run_step "$short-views" make "$short-views"
}

partition_signoff() {
    local level=$1 threads=$2
    run_step "signoff-$level" signoff run "signoff/$level.toml" -j "$threads" --out "build/signoff/$level"
}

start=$SECONDS
partition_chain lane fht_lane "$lane_cores" &
lane_job=$!
( partition_chain stats fht_stats "$stats_cores" && partition_signoff fht_stats "$stats_cores" ) &
stats_job=$!
wait "$lane_job"
lane_ok=$?
wait "$stats_job"

# Lane sign-off beside the top's flow
partition_signoff fht_lane 4 &
lane_signoff_job=$!

if [ "$lane_ok" -eq 0 ] && [ -f "$status_dir/stats-views" ] && grep -q '^PASS' "$status_dir/stats-views"; then
    run_step top-finish make top-finish NUM_CORES="$cores" &&
    { run_step top-eco make top-eco NUM_CORES="$cores"; true; } &&
    { run_step top-eco-rounds make top-eco-rounds NUM_CORES="$cores"; true; } &&
    run_step top-final make top-final NUM_CORES="$cores"
    wait "$lane_signoff_job"
    run_step signoff-cheviot_fht signoff run signoff/cheviot_fht.toml -j "$cores" --out build/signoff/cheviot_fht
else
    echo "FAIL  top (a partition did not reach its views)" | tee "$status_dir/top"
    wait "$lane_signoff_job"
fi

# Checks of the project's own
run_step flat-timing env FHT_INPUT=build/signoff FHT_OUT=build/flat_timing bash scripts/flat_timing.sh
run_step scan-shift make scan-shift
run_step targets make check-targets
run_step clock-report make clock-report
run_step test-table make test-table
run_step collar-guard bash tests/guard/collar_guard.sh build/collar_guard

# Summary
passed=$(grep -l '^PASS' "$status_dir"/* 2>/dev/null | wc -l)
failed=$(grep -l '^FAIL' "$status_dir"/* 2>/dev/null | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep -l '^FAIL' "$status_dir"/* | xargs -n1 basename | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
