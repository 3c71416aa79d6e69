#!/bin/bash
# ============================================================================
# reset_x.sh: four-state reset simulation of the cluster RTL
# ============================================================================

# The simulator command comes from tools/sim.mk in RESET_SIM and takes the
# file list as its last argument. With --bad the run is on a build copy of
# the RTL whose lane initialization flag has lost its reset, and it must fail.

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-good}
build=${BUILD_DIR:-$root/build/v1}/reset_x_$mode
: "${RESET_SIM:?RESET_SIM must name the simulator command}"

rm -rf "$build"
mkdir -p "$build"
list=$build/files.f
sed -e 's://.*$::' -e '/^[[:space:]]*$/d' "$root/rtl/files.f" | sed "s:^:$root/:" > "$list"

# ---------------------------------------------------------------------------
# Bad input: a control flip-flop without its reset
# ---------------------------------------------------------------------------

if [ "$mode" = bad ]; then
  mkdir -p "$build/rtl"
  source_file=$root/rtl/ilb_lane_lookup.v
  copy=$build/rtl/ilb_lane_lookup.v
  sed '/^      init_finished <= 1'"'"'b0;$/d' "$source_file" > "$copy"
  removed=$(( $(wc -l < "$source_file") - $(wc -l < "$copy") ))
  if [ "$removed" -ne 1 ]; then
    echo "RESET FAIL the bad copy removed $removed lines, not 1"
    exit 1
  fi
  diff "$source_file" "$copy"
  sed -i "s:^$source_file\$:$copy:" "$list"
  grep -q "^$copy\$" "$list" || { echo "RESET FAIL the bad copy is not in the file list"; exit 1; }
elif [ "$mode" != good ]; then
  echo "usage: reset_x.sh [good|bad]"
  exit 2
fi

echo "$root/tb/cells/ICGx1_ASAP7_75t_R.v" >> "$list"
echo "$root/tb/cells/DLLx1_ASAP7_75t_R.v" >> "$list"
echo "$root/tests/reset/reset_x_tb.sv" >> "$list"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

cd "$root"
start=$(date +%s)
$RESET_SIM "$list" > "$build/sim.log" 2>&1
status=$?
echo "runtime $(( $(date +%s) - start )) s, exit $status"
grep -E "RESET|lane_ready|pipe_valid|cfg_ack|cfg_read_data|read |error|Error" "$build/sim.log" | head -40

if [ "$mode" = good ]; then
  [ "$status" -eq 0 ] && grep -q "^RESET PASS" "$build/sim.log"
else
  # the failure must be the unknown lane_ready, not a build error
  if [ "$status" -ne 0 ] && grep -q "lane_ready .*x" "$build/sim.log" && grep -q "RESET FAIL" "$build/sim.log"; then
    echo "RESET BAD INPUT FAILED AS EXPECTED"
  else
    echo "RESET FAIL the bad input was not caught"
    exit 1
  fi
fi
