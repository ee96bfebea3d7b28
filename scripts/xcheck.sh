#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state reset check of every level
# ==============================================================================
set -eu

cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/xcheck
mkdir -p "$out"

cell_model=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$root/tests/xcheck/xcheck_tb.sv

# ------------------------------------------------------------------------------
# Broken copy for XCHECK_BREAK=1
# ------------------------------------------------------------------------------

# The skid buffer count loses its reset, so tx_tvalid stays unknown.
broken_source=rtl/fht_tx_skid.sv
broken_copy=$out/break/fht_tx_skid.sv
if [ "${XCHECK_BREAK:-0}" = "1" ]; then
    mkdir -p "$out/break"
    sed "/if (!rst_n) begin/,/end else begin/{/^ *count_q *<= *'0;$/d}" "$broken_source" > "$broken_copy"
    if [ "$(diff "$broken_source" "$broken_copy" | grep -c '^<')" != "1" ]; then
        echo "FAIL  could not remove the count_q reset from $broken_source"
        exit 1
    fi
    echo "NOTE  XCHECK_BREAK=1 compiles $broken_copy in place of $broken_source"
fi

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

passed=0
failed=0

for level in fht_lane fht_stats cheviot_fht; do
    case $level in
        fht_lane)    bench_top=xcheck_lane_tb ;;
        fht_stats)   bench_top=xcheck_stats_tb ;;
        cheviot_fht) bench_top=xcheck_top_tb ;;
    esac

    # RTL list in the order of the design description
    if ! rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
            "designs/$level.json"); then
        echo "FAIL  $level could not read designs/$level.json"
        failed=$((failed + 1))
        continue
    fi

    sources=()
    for file in $rtl_files; do
        if [ "${XCHECK_BREAK:-0}" = "1" ] && [ "$file" = "$broken_source" ]; then
            sources+=("$broken_copy")
        else
            sources+=("$root/$file")
        fi
    done
    sources+=("$root"/sim/macros/*.v "$cell_model" "$bench")

    # Compile
    if ! iverilog -g2012 -gsupported-assertions -s "$bench_top" -o "$out/$level.vvp" "${sources[@]}" \
            > "$out/$level.compile.log" 2>&1; then
        echo "FAIL  $level compile error (build/xcheck/$level.compile.log)"
        grep -v "sorry:" "$out/$level.compile.log" | head -n 5 || true
        failed=$((failed + 1))
        continue
    fi

    # Run
    if ! timeout 600 vvp -n "$out/$level.vvp" > "$out/$level.run.log" 2>&1; then
        echo "FAIL  $level simulation did not finish (build/xcheck/$level.run.log)"
        failed=$((failed + 1))
        continue
    fi

    result=$(grep -E "^XCHECK (PASS|FAIL) $level " "$out/$level.run.log" || true)
    case $result in
        "XCHECK PASS "*)
            echo "PASS  ${result#XCHECK PASS }"
            passed=$((passed + 1))
            ;;
        "XCHECK FAIL "*)
            echo "FAIL  ${result#XCHECK FAIL }"
            failed=$((failed + 1))
            ;;
        *)
            echo "FAIL  $level gave no result (build/xcheck/$level.run.log)"
            failed=$((failed + 1))
            ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" = "0" ]
