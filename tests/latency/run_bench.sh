#!/bin/sh
# ============================================================================
# run_bench.sh: cluster testbench with the latency checker bound
# ============================================================================

# usage: run_bench.sh [PLUSARGS ...]
# With no arguments every run of design.json is made, JOBS at a time. The
# testbench is compiled as it stands, and the checker enters through a bind.
# LATENCY_PLUSARGS is added to every run.

set -eu

cd "$(dirname "$0")/../.."

work=${BUILD_DIR:-build/latency_bench}
jobs=${JOBS:-4}
mkdir -p "$work"

# build
verilator --binary --timing -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  --top-module ilb_tb \
  --Mdir "$work/obj" \
  -f rtl/files.f \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
  tests/latency/ilb_latency_check.sv tests/latency/ilb_latency_bind.sv \
  tb/ilb_tb.sv > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "LATENCY BENCH FAIL (build)"
  exit 1
}

# runs
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
echo "$runs" > "$work/runs.txt"
while read -r plusargs; do
  rm -f "$work/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g').log"
done < "$work/runs.txt"

# A run that hangs is cut off after ten times the seconds that design.json
# allows it, and then fails for want of its summary lines.
limit=$(python3 -c 'import json; print(10 * json.load(open("design.json"))["bench"]["seconds"])')
start=$(date +%s)
# shellcheck disable=SC2016
tr '\n' '\0' < "$work/runs.txt" | xargs -0 -P "$jobs" -n 1 sh -c '
  name=$(echo "$4" | sed "s/^+//; s/ +/,/g")
  # shellcheck disable=SC2086
  timeout "$3" "$1/obj/Vilb_tb" $4 +period_ns="$2" ${LATENCY_PLUSARGS:-} > "$1/$name.log" 2>&1 || true
' run "$work" "$period" "$limit" || true
seconds=$(( $(date +%s) - start ))

# verdicts
passed=0
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/$name.log
  if [ "$(grep -v '^- \|^LATENCY ' "$log" | tail -1)" = "BENCH PASS" ] &&
     [ "$(grep -c '^LATENCY CHECK' "$log")" -eq 1 ] &&
     ! grep -q 'BENCH FAIL\|LATENCY FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 'LATENCY FAIL\|BENCH FAIL\|%Error' "$log" || echo "no verdict, $(tail -1 "$log")")"
  fi
  grep '^LATENCY CHECK\|^FIGURE lane_to_pipe' "$log" | sed 's/^/  /' || true
done < "$work/runs.txt"

echo "latency bench: $passed passed, $failed failed, $seconds s for the runs on $jobs cores"
[ "$failed" -eq 0 ]
