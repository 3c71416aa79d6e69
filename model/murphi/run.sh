#!/bin/sh
# ============================================================================
# run.sh: build and check the Murphi protocol models
# ============================================================================

# Each check builds one model with some constants replaced, compiles the
# verifier and runs it under a five-minute limit. A check expected to fail must
# stop on its named error, which shows that the model still detects that fault.
# Usage: run.sh [NAME...]  (no name runs every check)

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
only="$*"

mkdir -p "$build" || exit 1
summary="$build/summary.txt"
: > "$summary"
failures=0

# check NAME MODEL EXPECT OVERRIDES
#   EXPECT is "pass" or the error message that must stop the run
#   OVERRIDES is a space-separated list of CONSTANT=VALUE
check() {
  name=$1
  model=$2
  expect=$3
  overrides=$4

  if [ -n "$only" ]; then
    case " $only " in
      *" $name "*) ;;
      *) return 0 ;;
    esac
  fi

  source="$build/$name.m"
  cp "$here/$model" "$source" || exit 1
  for pair in $overrides; do
    constant=${pair%%=*}
    value=${pair#*=}
    sed -i "s/^\(  $constant *: *\)[^;]*;/\1$value;/" "$source"
    if ! grep -q "^  $constant *: *$value;" "$source"; then
      echo "$name: constant $constant not found in $model"
      failures=$((failures + 1))
      return 0
    fi
  done

  # build
  if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" \
      > "$build/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $build/$name.rumur.log"
    failures=$((failures + 1))
    return 0
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      > "$build/$name.cc.log" 2>&1; then
    echo "$name: compile failed, see $build/$name.cc.log"
    failures=$((failures + 1))
    return 0
  fi

  # run
  log="$build/$name.log"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -1)

  if [ $status -eq 124 ]; then
    result="FAIL (over ${limit} s)"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      result="pass"
    else
      result="FAIL ($(grep -m1 -i 'error:\|failed' "$log" | tr -s ' '))"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$expect" "$log"; then
      result="fails as expected: $expect"
    else
      result="FAIL (expected \"$expect\")"
      failures=$((failures + 1))
    fi
  fi

  line=$(printf '%-28s %-6s %14s  %s' "$name" "${seconds}s" "${states:-?}" "$result")
  echo "$line"
  echo "$line" >> "$summary"
}

# ----------------------------------------------------------------------------
# lane pipeline
# ----------------------------------------------------------------------------

pipeline=ilb_lane_pipeline.m
forwarding="SETS=2 TAGS=1 PIPES=1 AGING=false"
aging="SETS=1 TAGS=3 PIPES=2 AGING=true VISIT_TICKS=2"

check pipeline_forwarding      $pipeline pass "$forwarding"
check pipeline_aging           $pipeline pass "$aging"
check pipeline_write_through   $pipeline pass "$forwarding READ_OLD_WORD=false FORWARD_DEPTH=2"
check pipeline_depth_two       $pipeline "missed an earlier update" "$forwarding FORWARD_DEPTH=2"
check pipeline_oldest_first    $pipeline "missed an earlier update" "$forwarding FORWARD_YOUNGEST=false"
check pipeline_sweep_unforwarded $pipeline "missed an earlier update" "$forwarding SWEEP_FORWARDS=false"
check pipeline_slow_sweep      $pipeline "aliased age" "SETS=1 TAGS=3 PIPES=2 AGING=true VISIT_TICKS=5"
check pipeline_gap_too_large   $pipeline "sweep removed a live flowlet" "$aging GAP=4"

# ----------------------------------------------------------------------------
# messages
# ----------------------------------------------------------------------------

messages=ilb_messages.m

check messages                 $messages pass ""
check messages_link_before_pop $messages "pop of an empty queue" "LINK_AFTER_POP=false"
check messages_report_held     $messages "scheduler count" "REPORTS_EVERY_CYCLE=false"
check messages_grant_held      $messages "pending count" "GRANT_EVERY_CYCLE=false"

echo "summary in $summary"
if [ $failures -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
exit 0
