#!/bin/sh
# ============================================================================
# run_selector.sh: build and run the selector unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/selector}

mkdir -p "$build"
cd "$build"

# the gating checker is bound into the selector
verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" \
  --top-module ilb_selector_tb \
  -Mdir "$build/obj" \
  "$root/rtl/ilb_selector.v" \
  "$root/rtl/ilb_clock_gate.v" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/gating/ilb_gating_compare.sv" \
  "$root/tests/gating/ilb_selector_gating.sv" \
  "$root/tests/unit/ilb_selector_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
}

"$build/obj/Vilb_selector_tb" +verilator+quiet > "$build/run.log" 2>&1 || true
grep -v "^BENCH" "$build/run.log"

if grep -q "^BENCH PASS$" "$build/run.log" && ! grep -q "^BENCH FAIL$" "$build/run.log"; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
  exit 1
fi
