#!/usr/bin/env bash
# ==============================================================================
# collar_guard.sh
# Top bench with the collar select guard bound to every collar
# ==============================================================================
# Usage: tests/guard/collar_guard.sh OUT_DIR [TEST...]
# The sign-off bench may not reach inside the design, so the guard that also
# checks in reset runs here, on the RTL of designs/cheviot_fht.json. The
# default runs are bistreset (review finding DR-19) and bistidle (DR-20).
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${1:?usage: collar_guard.sh OUT_DIR [TEST...]}
shift
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then tests=(bistreset bistidle); fi
mkdir -p "$out"

# Sources
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('designs/cheviot_fht.json'))['files']))")
models=(sim/macros/*.v tests/netlist/netlist_cells.v)

# Build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vguard \
  --top-module cheviot_fht_tb -o guard --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb -Irtl "${models[@]}" "${rtl[@]}" tb/cheviot_fht_tb.sv \
  tests/guard/collar_guard.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vguard.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$out/build.log" 2>&1

# Runs
status=0
for test_name in "${tests[@]}"; do
  log="$out/run-$test_name.log"
  "$out/obj/guard" "+test=$test_name" +period_ns=0.941 > "$log" 2>&1 || true
  armed=$(grep -cE "COLLAR GUARD +ARMED .* violations 0$" "$log" || true)
  failed=$(grep -c "COLLAR GUARD FAIL" "$log" || true)
  if ! grep -q "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL  $test_name: the bench did not pass (see $log)"
    status=1
  elif [ "$armed" -ne 32 ] || [ "$failed" -ne 0 ]; then
    echo "FAIL  $test_name: $armed of 32 collars armed and clean, $failed violations reported"
    status=1
  else
    echo "PASS  $test_name: 32 collars armed, no select change next to an access"
  fi
done
exit $status
