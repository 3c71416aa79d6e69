#!/bin/sh
# ============================================================================
# run_packer.sh: build and run the packer unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_packer}
seed=${SEED:-1}

mkdir -p "$build"

# lint, left out with LINT=0 for a copy of the RTL whose enable has lost a
# term and so leaves a signal unused
if [ "${LINT:-1}" != 0 ]; then
  verilator --lint-only -Wall --top-module ilb_scheduler \
    "$root/rtl/ilb_scheduler.v" "$root/rtl/ilb_scheduler_pick.v" "$root/rtl/ilb_scheduler_count.v" \
    "$root/rtl/ilb_scheduler_queue.v" "$root/rtl/ilb_clock_gate.v" "$root/tb/cells/ICGx1_ASAP7_75t_R.v"
  verilator --lint-only -Wall --top-module ilb_gather \
    "$root/rtl/ilb_gather.v" "$root/rtl/ilb_gather_half.v" "$root/rtl/ilb_clock_gate.v" \
    "$root/tb/cells/ICGx1_ASAP7_75t_R.v"
fi

# build, with the gating checker bound into the scheduler
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module ilb_packer_tb --Mdir "$build/obj" -o packer_tb \
  "$root/rtl/ilb_scheduler.v" "$root/rtl/ilb_scheduler_pick.v" "$root/rtl/ilb_scheduler_count.v" \
  "$root/rtl/ilb_scheduler_queue.v" \
  "$root/rtl/ilb_gather.v" "$root/rtl/ilb_gather_half.v" "$root/rtl/ilb_clock_gate.v" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/gating/ilb_gating_compare.sv" "$root/tests/gating/ilb_scheduler_gating.sv" \
  "$root/tests/unit/ilb_packer_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

# run, without the simulator's own closing lines
"$build/obj/packer_tb" +verilator+seed+"$seed" +verilator+quiet > "$build/run.log" 2>&1 || true
grep -v "^- " "$build/run.log" | tail -40
grep -v "^- \|^GATING CHECK" "$build/run.log" | tail -1 | grep -q "^BENCH PASS$"
