#!/bin/sh
# ============================================================================
# run_bad.sh: latency checker against a tight bound and an idle bus
# ============================================================================

# usage: run_bad.sh
# The latency run is made once as it stands, then with the bound lowered by
# one cycle more than its smallest margin, and then in a build whose bind
# shows the checker no lane transfer and no bus slot. Both bad cases must
# end in LATENCY FAIL.

set -eu

cd "$(dirname "$0")/../.."

work=${BUILD_DIR:-build/latency_bad}
run="+test=latency +seed=2"
name=test=latency,seed=2
mkdir -p "$work"
missed=0

# normal run and its margin
BUILD_DIR=$work/bench sh tests/latency/run_bench.sh "$run" > "$work/bench.log" 2>&1 || {
  cat "$work/bench.log"
  echo "LATENCY BAD INPUTS: the latency run fails as it stands"
  exit 1
}
margin=$(sed -n 's/^LATENCY CHECK .* margin min \(-\?[0-9]*\) .*/\1/p' "$work/bench/$name.log")
if [ -z "$margin" ]; then
  echo "LATENCY BAD INPUTS: no margin in $work/bench/$name.log"
  exit 1
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# bound lowered below the tightest descriptor
tighten=$((margin + 1))
# shellcheck disable=SC2086
"$work/bench/obj/Vilb_tb" $run +period_ns="$period" +latency_tighten="$tighten" > "$work/tight.log" 2>&1 || true
if grep -q '^LATENCY FAIL: lane .* took' "$work/tight.log"; then
  echo "LATENCY BAD tight ($tighten cycles off): $(grep -m 1 -o 'LATENCY FAIL: lane .*' "$work/tight.log")"
else
  echo "LATENCY BAD tight ($tighten cycles off): no violation reported"
  missed=$((missed + 1))
fi

# bind that hides every transfer and slot
sed 's/(lane_valid)/('"'"'0)/; s/(pipe_valid)/('"'"'0)/' tests/latency/ilb_latency_bind.sv > "$work/ilb_latency_bind_idle.sv"
if [ "$(grep -c "('0)" "$work/ilb_latency_bind_idle.sv")" -ne 2 ]; then
  echo "LATENCY BAD INPUTS: the idle bind was not made"
  exit 1
fi
verilator --binary --timing -j "${JOBS:-4}" \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  --top-module ilb_tb \
  --Mdir "$work/idle_obj" \
  -f rtl/files.f \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
  tests/latency/ilb_latency_check.sv "$work/ilb_latency_bind_idle.sv" \
  tb/ilb_tb.sv > "$work/idle_build.log" 2>&1 || {
  tail -40 "$work/idle_build.log"
  echo "LATENCY BAD INPUTS: the idle build failed"
  exit 1
}
# shellcheck disable=SC2086
"$work/idle_obj/Vilb_tb" $run +period_ns="$period" > "$work/idle.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$work/idle.log"; then
  echo "LATENCY BAD idle: the testbench itself failed"
  missed=$((missed + 1))
elif grep -q '^LATENCY FAIL: no descriptor reached a bus' "$work/idle.log"; then
  echo "LATENCY BAD idle: LATENCY FAIL: no descriptor reached a bus"
else
  echo "LATENCY BAD idle: an empty run was not reported"
  missed=$((missed + 1))
fi

if [ "$missed" -ne 0 ]; then
  echo "LATENCY BAD INPUTS: $missed of 2 not caught"
  exit 1
fi
echo "LATENCY BAD INPUTS FAILED AS EXPECTED (2 cases)"
