#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh
# Flat timing of every mode at both corners
# ==============================================================================
set -u

cd "$(dirname "$0")/.."
export FHT_INPUT=${FHT_INPUT:-build/signoff}
export FHT_OUT=${FHT_OUT:-build/flat_timing}
session_limit=${FHT_SESSION_LIMIT:-3600}
parallel=${FHT_PARALLEL:-2}
modes="func mbist shift"
corners="slow fast"

if ! command -v sta > /dev/null 2>&1; then
    echo "FAIL  flat_timing: sta is not installed"
    exit 1
fi
mkdir -p "$FHT_OUT"
rm -f "$FHT_OUT"/*.txt "$FHT_OUT"/*.rpt "$FHT_OUT"/*.log "$FHT_OUT"/*.rc "$FHT_OUT"/*.tsv "$FHT_OUT"/*.reference

# Sessions
# Each session loads one corner and one mode, single-threaded, and takes
# about 4 GB. FHT_PARALLEL sessions run side by side (2 unless set; 1 runs
# them one after another).
# Each flat session first has the top's own session pick its port
# reference register, on the top's netlist with the partition views.
run_session() {
    local mode=$1
    local corner=$2
    FHT_TASK=reference FHT_MODE=$mode FHT_CORNER=$corner timeout "$session_limit" \
        sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        > "$FHT_OUT/$mode-$corner.reference.log" 2>&1
    FHT_MODE=$mode FHT_CORNER=$corner timeout "$session_limit" \
        sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        > "$FHT_OUT/$mode-$corner.log" 2>&1
    echo $? > "$FHT_OUT/$mode-$corner.rc"
}

start=$SECONDS
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
            sleep 5
        done
        run_session "$mode" "$corner" &
    done
done
wait

# Summary
summary=$FHT_OUT/summary.txt
failed=0
{
    for mode in $modes; do
        for corner in $corners; do
            session=$mode-$corner
            rc=$(cat "$FHT_OUT/$session.rc" 2>/dev/null || echo none)
            if [ -f "$FHT_OUT/$session.txt" ]; then
                cat "$FHT_OUT/$session.txt"
            fi
            if [ "$rc" != "0" ] || [ ! -f "$FHT_OUT/$session.txt" ]; then
                failed=$((failed + 1))
                if ! grep -q "MISS" "$FHT_OUT/$session.txt" 2>/dev/null; then
                    echo "$mode $corner session stopped with status $rc, see $FHT_OUT/$session.log"
                fi
            fi
        done
    done
    echo "run time $((SECONDS - start)) s"
    if [ "$failed" -eq 0 ]; then
        echo "PASS  flat_timing"
    else
        echo "FAIL  flat_timing: $failed of 6 sessions missed"
    fi
} > "$summary"
cat "$summary"
[ "$failed" -eq 0 ]
