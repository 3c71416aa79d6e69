#!/bin/sh
# ============================================================================
# run_selector.sh: build and run the selector unit testbench
# ============================================================================

# The suite must end with BENCH PASS. The burst case (+case=burst) checks the
# least-loaded rule and the lane to bus latency, which the selector is known
# to miss: its failure passes only while the row selector_least_load stands
# in the pending list, PENDING_FILE (default signoff/pending).

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/selector}
pending_file=${PENDING_FILE:-$root/signoff/pending}
miss_key=selector_least_load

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

# burst case, separate from the suite
"$build/obj/Vilb_selector_tb" +verilator+quiet +case=burst > "$build/burst.log" 2>&1 || true
grep -v "^BURST" "$build/burst.log"
figure=$(grep "^burst: " "$build/burst.log" | tail -n 1 | sed 's/^burst: //')

listed=no
if [ -r "$pending_file" ] && grep -q "^$miss_key  " "$pending_file"; then
  listed=yes
fi

if grep -q "^BURST ERROR$" "$build/burst.log"; then
  outcome=error
elif grep -q "^BURST PASS$" "$build/burst.log"; then
  outcome=pass
elif grep -q "^BURST FAIL$" "$build/burst.log"; then
  outcome=fail
else
  outcome=error
fi

case "$outcome,$listed" in
  pass,no)
    echo "BURST PASS" ;;
  fail,yes)
    echo "LISTED MISS $miss_key: $figure" ;;
  pass,yes)
    echo "BURST FAIL: the burst case passes, so the row $miss_key must leave $pending_file"
    exit 1 ;;
  fail,no)
    echo "BURST FAIL: $figure, and $miss_key is not listed in $pending_file"
    exit 1 ;;
  *)
    echo "BURST FAIL: the burst run ended with BURST ERROR or without a verdict ($build/burst.log)"
    exit 1 ;;
esac
