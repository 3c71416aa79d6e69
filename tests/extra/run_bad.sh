#!/bin/sh
# ============================================================================
# run_bad.sh: register map testbench against stuck return bits
# ============================================================================

# usage: run_bad.sh [CASE ...]
# Each case copies the RTL, holds one bit of one partition's answer in the
# register block's return stage at 0 and runs the register map testbench on
# the copy. A case marked fail must fail. The case marked miss is a bit that
# no register of the map sets in a short run (runs/mutants_coverage.rst,
# section 7.2), so the testbench is expected to pass it.

set -eu

cd "$(dirname "$0")/../.."
root=$(pwd)
work=$root/build/extra_bad
mkdir -p "$work"

wanted=" $* "
missed=0
ran=0

while read -r name group position expected; do
  case "$wanted" in
    "  "|*" $name "*) ;;
    *) continue ;;
  esac
  ran=$((ran + 1))

  # copy of the tree with the stuck bit
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  for link in tests tb macros signoff design.json; do
    ln -s "$root/$link" "$copy/$link"
  done
  python3 - "$copy/rtl/ilb_regs.v" "$group" "$position" <<'PY'
import sys
path, group, position = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
old = "return_data1 <= cfgbus_read_valid[group] ? cfgbus_read_data[32*group +: 32] : 32'd0;"
new = (f"return_data1 <= (cfgbus_read_valid[group] ? cfgbus_read_data[32*group +: 32] : 32'd0)"
       f" & ~((group == {group}) ? (32'd1 << {position}) : 32'd0);")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"REGISTERS BAD {path}: the return stage found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY

  if BUILD_DIR="$copy/build" sh "$copy/tests/extra/run_registers.sh" > "$copy/run.log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  first=$(grep -m 1 'BENCH ERROR' "$copy/build"/test=*.log 2>/dev/null | sed 's/^[^:]*://' || true)

  case "$expected,$outcome" in
    fail,fail) echo "REGISTERS BAD $name: failed, $first" ;;
    miss,pass) echo "REGISTERS BAD $name: passed, as listed" ;;
    fail,pass)
      echo "REGISTERS BAD $name: passed with bit $position of group $group stuck at 0"
      missed=$((missed + 1)) ;;
    *)
      echo "REGISTERS BAD $name: failed, but is listed as a miss: $first"
      missed=$((missed + 1)) ;;
  esac
done <<'CASES'
group7_bit15  7  15  fail
group0_bit22  0  22  fail
group7_bit29  7  29  miss
CASES

if [ "$ran" -eq 0 ]; then
  echo "REGISTERS BAD INPUTS: no case named$wanted"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "REGISTERS BAD INPUTS: $missed of $ran not as listed"
  exit 1
fi
echo "REGISTERS BAD INPUTS FAILED AS EXPECTED ($ran cases)"
