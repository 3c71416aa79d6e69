#!/bin/sh
# ============================================================================
# run_cfg.sh: build and run the register port testbench
# ============================================================================

# usage: run_cfg.sh [--cluster] [SEED]
# --cluster runs the tests on the whole cluster in place of the register bus
# models of the partitions.

set -eu

cd "$(dirname "$0")/../.."

mode=models
if [ "${1:-}" = "--cluster" ]; then
  mode=cluster
  shift
fi
seed=${1:-1}
work=build/unit_cfg/$mode
mkdir -p "$work"

# the gating checkers are bound into every unit that has a gate of its own
checkers="tests/gating/ilb_gating_compare.sv tests/gating/ilb_cfg_port_gating.sv tests/gating/ilb_regs_gating.sv"
if [ "$mode" = cluster ]; then
  sources="+define+CLUSTER -f rtl/files.f tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v"
  checkers="$checkers tests/gating/ilb_lookup_gating.sv tests/gating/ilb_scheduler_gating.sv tests/gating/ilb_selector_gating.sv"
else
  sources="rtl/ilb_sync.v rtl/ilb_reset.v rtl/ilb_clock_gate.v tb/cells/ICGx1_ASAP7_75t_R.v rtl/ilb_cfg_port.v rtl/ilb_regs.v"
fi

# shellcheck disable=SC2086
verilator --binary --timing -j "${JOBS:-4}" \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module ilb_cfg_tb \
  --Mdir "$work/obj" \
  $sources $checkers \
  tests/unit/ilb_cfg_tb.sv > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "BENCH FAIL (build)"
  exit 1
}

"$work/obj/Vilb_cfg_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$work/run.log"
grep -q '^BENCH PASS$' "$work/run.log" && ! grep -q 'BENCH FAIL' "$work/run.log"
