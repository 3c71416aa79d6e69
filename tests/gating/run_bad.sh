#!/bin/sh
# ============================================================================
# run_bad.sh: gating checker against enables missing one term
# ============================================================================

# usage: run_bad.sh [CASE ...]
# Each case copies the RTL, drops one term of one enable and runs the unit
# testbench that covers that gate. Every copy must fail with GATING FAIL.

set -eu

cd "$(dirname "$0")/../.."
root=$(pwd)
work=$root/build/gating_bad
mkdir -p "$work"

wanted=" $* "
missed=0
ran=0

while read -r name file bench edit; do
  case "$wanted" in
    "  "|*" $name "*) ;;
    *) continue ;;
  esac
  ran=$((ran + 1))

  # copy of the tree with the changed file
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  for link in tests tb macros; do
    ln -s "$root/$link" "$copy/$link"
  done
  python3 - "$copy/$file" "$edit" <<'PY'
import sys
path, edit = sys.argv[1], sys.argv[2]
old, new = edit.split(" => ")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"GATING BAD {path}: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY

  # the copy's bench must stop on the checker
  if LINT=0 BUILD_DIR="$copy/build/unit" sh "$copy/tests/unit/run_$bench.sh" > "$copy/run.log" 2>&1; then
    echo "GATING BAD $name: $bench bench passed with '$edit'"
    missed=$((missed + 1))
  elif grep -q "GATING FAIL" "$copy/run.log"; then
    echo "GATING BAD $name: $(grep -m 1 -o 'GATING FAIL.*' "$copy/run.log")"
  else
    echo "GATING BAD $name: $bench bench failed without GATING FAIL"
    tail -5 "$copy/run.log"
    missed=$((missed + 1))
  fi
done <<'CASES'
pop_history   rtl/ilb_scheduler.v  packer    request_any | (|pop_history) | => request_any |
queue_history rtl/ilb_scheduler.v  packer    queue_active[group] | queue_active_before[group] | => queue_active[group] |
settle_record rtl/ilb_selector.v   selector  (|delayed_charged[1]) | (|delayed_charged[2]) | => (|delayed_charged[1]) |
access_reset  rtl/ilb_regs.v       cfg       reply_out || !reset_n; => reply_out;
input_load    rtl/ilb_lane_lookup.v lane_lookup .enable      (transfer), => .enable      (1'b1),
CASES

if [ "$ran" -eq 0 ]; then
  echo "GATING BAD INPUTS: no case named$wanted"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "GATING BAD INPUTS: $missed of $ran not caught"
  exit 1
fi
echo "GATING BAD INPUTS FAILED AS EXPECTED ($ran cases)"
