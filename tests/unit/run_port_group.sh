#!/bin/sh
# ============================================================================
# run_port_group.sh: build and run the port group testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_port_group}
mkdir -p "$build"

verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module ilb_port_group_tb \
  -Mdir "$build/obj" -o ilb_port_group_tb \
  "$root/tests/unit/ilb_port_group_tb.sv" \
  "$root/rtl/ilb_port_group.v" \
  "$root/rtl/ilb_lane.v" \
  "$root/rtl/ilb_lane_lookup.v" \
  "$root/rtl/ilb_crc32.v" \
  "$root/rtl/ilb_lane_buffer.v" \
  "$root/rtl/ilb_group_regs.v" \
  "$root/rtl/ilb_tick.v" \
  "$root/rtl/ilb_bist.v" \
  "$root/rtl/ilb_counter64.v" \
  "$root/rtl/ilb_clock_gate.v" \
  "$root/rtl/ilb_sram_128x64.v" \
  "$root/rtl/ilb_sram_64x64.v" \
  "$root/macros/fakeregfile_128x64.v" \
  "$root/macros/fakeregfile_64x64.v" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/gating/ilb_gating_compare.sv" \
  "$root/tests/gating/ilb_lookup_gating.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
}

# random start state of every register and memory word
"$build/obj/ilb_port_group_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
