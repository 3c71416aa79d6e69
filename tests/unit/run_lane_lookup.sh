#!/bin/sh
# ============================================================================
# run_lane_lookup.sh: build and run the lane lookup unit testbench
# ============================================================================

set -eu

cd "$(dirname "$0")/../.."

work=${BUILD_DIR:-build/unit/lane_lookup}
mkdir -p "$work"

sources="tests/unit/ilb_lane_lookup_tb.sv
rtl/ilb_lane_lookup.v
rtl/ilb_crc32.v
rtl/ilb_clock_gate.v
rtl/ilb_sram_128x64.v
macros/fakeregfile_128x64.v
tb/cells/ICGx1_ASAP7_75t_R.v
tests/gating/ilb_gating_compare.sv
tests/gating/ilb_lookup_gating.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "BENCH FAIL"
    exit 1
  fi
done

verilator --binary --timing -j "${JOBS:-4}" \
  --top-module ilb_lane_lookup_tb \
  -Mdir "$work" -o lane_lookup_tb \
  $sources > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "BENCH FAIL"
  exit 1
}

"$work/lane_lookup_tb" | tee "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log"
