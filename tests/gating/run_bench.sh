#!/bin/sh
# ============================================================================
# run_bench.sh: cluster testbench with the gating checkers bound
# ============================================================================

# usage: run_bench.sh [PLUSARGS ...]
# With no arguments every run of design.json is made. The testbench itself
# is compiled as it stands, and the checkers enter through bind statements.

set -eu

cd "$(dirname "$0")/../.."

work=${BUILD_DIR:-build/gating_bench}
mkdir -p "$work"

checkers="tests/gating/ilb_gating_compare.sv
tests/gating/ilb_lookup_gating.sv
tests/gating/ilb_scheduler_gating.sv
tests/gating/ilb_selector_gating.sv
tests/gating/ilb_regs_gating.sv
tests/gating/ilb_cfg_port_gating.sv"

# shellcheck disable=SC2086
verilator --binary --timing -j "${JOBS:-4}" \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  --top-module ilb_tb \
  --Mdir "$work/obj" \
  -f rtl/files.f \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
  $checkers \
  tb/ilb_tb.sv > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "GATING BENCH FAIL (build)"
  exit 1
}

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

passed=0
failed=0
echo "$runs" > "$work/runs.txt"
: > "$work/closed.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  "$work/obj/Vilb_tb" $plusargs +period_ns="$period" > "$work/$name.log" 2>&1 || true
  if [ "$(grep -v '^- \|^GATING CHECK' "$work/$name.log" | tail -1)" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|GATING FAIL\|%Error' "$work/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name"
    grep '^FIGURE' "$work/$name.log" | sed 's/^/  /' || true
    grep "^GATING CHECK" "$work/$name.log" | sed "s/^/$name: /" >> "$work/closed.txt" || true
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 'GATING FAIL\|BENCH FAIL\|%Error' "$work/$name.log" || tail -1 "$work/$name.log")"
  fi
done < "$work/runs.txt"

echo "gating bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
