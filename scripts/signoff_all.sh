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

# Kept steps
# ORFS's own stages follow file times, but the ECO, final and view steps run
# whenever called. Each of these writes a stamp of its inputs' and outputs'
# content once it passes, and is skipped while both still match, so that a
# rerun on a kept build folder does not redo a database that is current.
stamp_dir=$log_dir/stamps
mkdir -p "$stamp_dir"

fingerprint() {
    local file
    for file in "$@"; do
        if [ -f "$file" ]; then
            md5sum "$file"
        else
            echo "missing $file"
        fi
    done | md5sum | cut -d' ' -f1
}

# kept NAME "INPUTS" "OUTPUTS": true when the step's stamp matches
kept() {
    local name=$1 inputs=$2 outputs=$3 file
    for file in $outputs; do
        [ -f "$file" ] || return 1
    done
    [ -f "$stamp_dir/$name" ] || return 1
    # shellcheck disable=SC2086
    [ "$(cat "$stamp_dir/$name")" = "$(fingerprint $inputs) $(fingerprint $outputs)" ] || return 1
    echo "PASS  $name (kept: inputs and outputs as when it passed)" | tee "$status_dir/$name"
}

stamp() {
    local name=$1 inputs=$2 outputs=$3
    # shellcheck disable=SC2086
    echo "$(fingerprint $inputs) $(fingerprint $outputs)" > "$stamp_dir/$name"
}

# The ECO rounds after the second, up to the level's count in flow.mk, as
# 'make LEVEL-eco-rounds' runs them. A round that changed nothing leaves its
# database as it was, so every later round would take the same database and
# change nothing again: the rounds end there.
eco_rounds() {
    local short=$1 level=$2 threads=$3 last round log
    last=$(sed -n "s/^FHT_ECO_ROUNDS_$short *= *\([0-9][0-9]*\) *$/\1/p" flow/flow.mk)
    if [ -z "$last" ]; then
        echo "FAIL  $short-eco-rounds (no FHT_ECO_ROUNDS_$short in flow/flow.mk)" | tee "$status_dir/$short-eco-rounds"
        return 1
    fi
    for round in $(seq 2 "$last"); do
        log=build/$level/logs/asap7/$level/base/5_6_eco$round.log
        if [ "$round" -gt 2 ]; then
            run_step "$short-eco-round$round" make "$short-eco-round" FHT_ECO_ROUND="$round" NUM_CORES="$threads" || return 1
        fi
        if grep -q "^eco: round $round changed nothing" "$log" 2>/dev/null; then
            echo "PASS  $short-eco-rounds (round $round changed nothing, so the rounds up to $last end there)" |
                tee "$status_dir/$short-eco-rounds"
            return 0
        fi
    done
    if [ "$last" -gt 2 ]; then
        echo "PASS  $short-eco-rounds (rounds 3 to $last)" | tee "$status_dir/$short-eco-rounds"
    else
        echo "PASS  $short-eco-rounds (the level has no round after the second)" | tee "$status_dir/$short-eco-rounds"
    fi
}

# The top's time-of-day port registers hang on a tap whose routed branch came
# out about 53 ps faster than the tree stage estimated (R14), so after the top's
# rounds the branch gets delay buffers at its head (make top-tap-delay, with
# the tap and count that the Makefile gives) and one more round repairs the
# hold that the later clock moves (R15). The tap delay runs on R15's 10
# threads, since detailed routing can differ with the thread count.
tap_delay_round() {
    local threads=$1 tap_threads=${FHT_TAP_CORES:-10} last
    last=$(cat build/cheviot_fht/results/asap7/cheviot_fht/base/5_4_eco.round 2>/dev/null)
    if ! [[ "$last" =~ ^[0-9]+$ ]]; then
        echo "FAIL  top-tap-delay (no ECO round file)" | tee "$status_dir/top-tap-delay"
        return 1
    fi
    run_step top-tap-delay make top-tap-delay NUM_CORES="$tap_threads" &&
    run_step "top-eco-round$((last + 1))" make top-eco-round FHT_ECO_ROUND="$((last + 1))" NUM_CORES="$threads"
}

# ECO rounds of record of one level. A slew miss that the swap cannot mend
# fails the ECO step but leaves a routed database, which goes on to the GDS
# and sign-off; such a run is not stamped.
eco_chain() {
    local short=$1 level=$2 threads=$3
    local results=build/$level/results/asap7/$level/base
    local inputs="$results/5_4_eco.odb flow/*.tcl flow/flow.mk flow/common.mk flow/$level/config.mk
                  flow/cheviot_fht/*.tcl constraints/$level/*.sdc"
    local outputs="$results/5_route.odb $results/5_route.sdc"
    if [ "$short" = top ]; then
        inputs="$inputs build/views/*"
    fi
    kept "$short-eco" "$inputs" "$outputs" && return 0
    run_step "$short-eco" make "$short-eco" NUM_CORES="$threads"
    local eco_status=$?
    eco_rounds "$short" "$level" "$threads"
    local rounds_status=$?
    if [ "$short" = top ] && [ "$eco_status" -eq 0 ] && [ "$rounds_status" -eq 0 ]; then
        tap_delay_round "$threads"
        rounds_status=$?
    fi
    if [ "$eco_status" -eq 0 ] && [ "$rounds_status" -eq 0 ]; then
        stamp "$short-eco" "$inputs" "$outputs"
    fi
    return 0
}

# GDS and reports of the ECO's database
final_step() {
    local short=$1 level=$2 threads=$3
    local results=build/$level/results/asap7/$level/base
    local inputs="$results/5_route.odb $results/5_route.sdc flow/flow.mk flow/common.mk
                  flow/$level/config.mk flow/cheviot_fht/partition_gds.py"
    local outputs="$results/6_final.odb $results/6_final.gds $results/6_final.spef"
    kept "$short-final" "$inputs" "$outputs" && return 0
    run_step "$short-final" make "$short-final" NUM_CORES="$threads" &&
    stamp "$short-final" "$inputs" "$outputs"
}

# Views of a partition, which every stage of the top reads
views_step() {
    local short=$1 level=$2
    local results=build/$level/results/asap7/$level/base
    local inputs="$results/6_final.odb $results/6_final.spef $results/6_final.gds
                  flow/cheviot_fht/partition_views.py flow/cheviot_fht/partition_views.tcl
                  constraints/$level/*.sdc"
    local outputs="build/views/$level.lef build/views/$level.gds build/views/${level}_slow.lib
                   build/views/${level}_typical.lib build/views/${level}_fast.lib"
    kept "$short-views" "$inputs" "$outputs" && return 0
    run_step "$short-views" make "$short-views" &&
    stamp "$short-views" "$inputs" "$outputs"
}

# One partition to its views; later steps need the earlier ones. The chain
# starts with the ORFS stages up to the routed database (make LEVEL-routed),
# which return at once where that database is newer than its inputs.
partition_chain() {
    local short=$1 level=$2 threads=$3
    run_step "$short-routed" make "$short-routed" NUM_CORES="$threads" &&
    eco_chain "$short" "$level" "$threads" &&
    final_step "$short" "$level" "$threads" &&
    views_step "$short" "$level"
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

# A step that needs the top's final database does not run on an older one
# when the top's build stops: it is written down as failed, not run.
top_ok=1
if [ "$lane_ok" -eq 0 ] && [ -f "$status_dir/stats-views" ] && grep -q '^PASS' "$status_dir/stats-views"; then
    if run_step top-routed make top-routed NUM_CORES="$cores" &&
       eco_chain top cheviot_fht "$cores" &&
       final_step top cheviot_fht "$cores"; then
        wait "$lane_signoff_job"
        run_step signoff-cheviot_fht signoff run signoff/cheviot_fht.toml -j "$cores" --out build/signoff/cheviot_fht
    else
        top_ok=0
        wait "$lane_signoff_job"
    fi
else
    echo "FAIL  top (a partition did not reach its views)" | tee "$status_dir/top"
    top_ok=0
    wait "$lane_signoff_job"
fi

not_run() {
    echo "FAIL  $1 (not run: the top's build did not reach its final database)" | tee "$status_dir/$1"
}

# Checks of the project's own
if [ "$top_ok" -eq 1 ]; then
    run_step flat-timing env FHT_INPUT=build/signoff FHT_OUT=build/flat_timing bash scripts/flat_timing.sh
    run_step scan-shift make scan-shift
    run_step targets make check-targets
    run_step clock-report make clock-report
    run_step test-table make test-table
else
    for step in signoff-cheviot_fht flat-timing scan-shift targets clock-report test-table; do
        not_run "$step"
    done
fi
run_step xcheck bash scripts/xcheck.sh
run_step collar-guard bash tests/guard/collar_guard.sh build/collar_guard

# Summary
passed=$(grep -l '^PASS' "$status_dir"/* 2>/dev/null | wc -l)
failed=$(grep -l '^FAIL' "$status_dir"/* 2>/dev/null | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep -l '^FAIL' "$status_dir"/* | xargs -n1 basename | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
