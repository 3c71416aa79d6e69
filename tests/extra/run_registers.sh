#!/bin/sh
# ============================================================================
# run_registers.sh: build and run the register map testbench
# ============================================================================

# usage: run_registers.sh [PLUSARGS ...]
# With no arguments every run that signoff/ilb_cluster.toml lists is made.

set -eu

cd "$(dirname "$0")/../.."

work=${BUILD_DIR:-build/extra_registers}
mkdir -p "$work"

verilator --binary --timing -j "${JOBS:-4}" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module ilb_registers_tb \
  --Mdir "$work/obj" \
  -f rtl/files.f \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
  tests/extra/ilb_registers_tb.sv > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "BENCH FAIL (build)"
  exit 1
}

# the core period of design.json and the runs of the sign-off configuration
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c '
import tomllib
config = tomllib.load(open("signoff/ilb_cluster.toml", "rb"))
bench = [entry for entry in config["extra_bench"] if entry["top"] == "ilb_registers_tb"][0]
print("\n".join(bench["plusargs"]))')
fi

failed=0
echo "$runs" > "$work/runs.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  "$work/obj/Vilb_registers_tb" $plusargs +period_ns="$period" > "$work/$name.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$work/$name.log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$work/$name.log"; then
    echo "pass $name: $(grep -m 1 '^RUN' "$work/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 'BENCH ERROR\|BENCH FAIL\|%Error' "$work/$name.log" || tail -1 "$work/$name.log")"
  fi
done < "$work/runs.txt"

[ "$failed" -eq 0 ] && echo "BENCH PASS" || { echo "BENCH FAIL"; exit 1; }
