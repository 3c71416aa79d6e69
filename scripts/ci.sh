#!/bin/bash
# ============================================================================
# ci.sh: checks of every landing, side by side on pinned cores
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

mkdir -p build/ci

partition=build/ilb_port_group
top=build/ilb_cluster
bench_checks=lock,design,bench,coverage,mutants

unit_benches() {
  local script
  for script in tests/unit/run_*.sh; do
    bash "$script" || return 1
  done
  bash tests/gating/run_bench.sh || return 1
  bash tests/gating/run_bad.sh || return 1
  bash tests/extra/run_registers.sh || return 1
  bash tests/extra/run_bad.sh || return 1
  sh tests/latency/run_bench.sh || return 1
  sh tests/latency/run_bad.sh
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

names=()
declare -A group after cores command

step() {
  names+=("$1")
  group[$1]=$2
  after[$1]=$3
  cores[$1]=$4
  command[$1]=$5
}

# A step starts once the step it comes after has passed and enough cores are
# free, the first in this table first. Every step that reads a checkpoint of
# an earlier step names it with -o, so that no two make runs check or rebuild
# the same stage at once. The layout stages keep the Makefile's 8 threads on
# their own cores, as in the recorded sequential runs. Inside a command,
# $count is the number of cores that the step was given.

# critical path
#    name              group      after            cores  command
step partition-final   partition  -                4      'make LEVEL=ilb_port_group final'
step cluster-place     cluster    partition-final  4      'make -o $partition/8_final.odb top-place'
step cluster-route     cluster    cluster-place    4      'make -o $partition/8_final.odb -o $top/5_place.odb top-route'
step cluster-final     cluster    cluster-route    4      'make -o $partition/8_final.odb -o $top/7_route.odb top-final'
step cluster-routed    cluster    cluster-final    4      'make -o $partition/8_final.odb -o $top/8_final.odb top-routed-checks'

# beside it, longest first
step bench-cluster     sources    -                4      'signoff run signoff/ilb_cluster.toml --only $bench_checks -j $count --out build/signoff/ilb_cluster.ci'
step cluster-early     cluster    cluster-place    2      'make -o $top/5_place.odb top-early'
step partition-routed  partition  partition-final  2      'make LEVEL=ilb_port_group -o $partition/7_route.odb routed-checks'
step bench-partition   sources    -                2      'signoff run signoff/ilb_port_group.toml --only $bench_checks -j $count --out build/signoff/ilb_port_group.ci'
step unit-benches      sources    -                2      'unit_benches'
step partition-early   partition  partition-final  1      'make LEVEL=ilb_port_group -o $partition/5_place.odb early'
step cluster-equiv     cluster    cluster-final    2      'make THREADS=$count -o $top/8_final.odb top-equivalence'
step partition-equiv   partition  partition-final  2      'make LEVEL=ilb_port_group THREADS=$count -o $partition/8_final.odb equivalence'
step cluster-plan      cluster    cluster-final    1      'make -o $top/8_final.odb check-top-floorplan check-top-floorplan-bad'
step partition-plan    partition  partition-final  1      'make LEVEL=ilb_port_group -o $partition/5_place.odb check-floorplan check-floorplan-bad'
step cluster-slvt      cluster    cluster-final    1      'make -o $top/8_final.odb -o $partition/8_final.odb slvt-share'
step lint              sources    -                1      'make lint'
step model             sources    -                1      'python3 -m pytest -q model'

# ---------------------------------------------------------------------------
# Groups and cores
# ---------------------------------------------------------------------------

# CI_GROUPS limits the run to some of the groups (sources, partition,
# cluster). A step left out is listed at the end, and a step that comes after
# one left out fails.
groups=${CI_GROUPS:-sources partition cluster}
for name in $groups; do
  case $name in
    sources | partition | cluster) ;;
    *) echo "ci: unknown group '$name' in CI_GROUPS"; exit 2 ;;
  esac
done

# The steps share the cores that this shell may use, or those of CI_CPUS
# (a taskset list such as 8-15).
expand_cpus() {
  local part
  local IFS=,
  for part in $1; do
    if [[ $part =~ ^([0-9]+)-([0-9]+)$ ]]; then
      seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"
    elif [[ $part =~ ^[0-9]+$ ]]; then
      echo "$part"
    else
      return 1
    fi
  done
}

cpu_list=${CI_CPUS:-$(taskset -pc $$ | sed 's/.*: //')}
if ! cpu_text=$(expand_cpus "$cpu_list") || [ -z "$cpu_text" ]; then
  echo "ci: cannot read the core list '$cpu_list'"
  exit 2
fi
mapfile -t free < <(sort -nu <<< "$cpu_text")
total=${#free[@]}

# The table is sized for 8 cores or more. On fewer, each share is cut in
# proportion, to one core at least.
declare -A share
for name in "${names[@]}"; do
  share[$name]=${cores[$name]}
  if [ "$total" -lt 8 ]; then
    share[$name]=$(( (cores[$name] * total + 7) / 8 ))
  fi
done

echo "ci: $total cores ($cpu_list), groups: $groups"
if [ "$total" -lt 8 ]; then
  echo "ci: fewer than 8 cores, every step's share cut in proportion"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

declare -A state started pinned job_name
running=0

for name in "${names[@]}"; do
  state[$name]=left
  case " $groups " in
    *" ${group[$name]} "*) state[$name]=waiting ;;
  esac
done

# The top's targets call taskset with TOP_CPUS themselves, which would move
# them onto cores 0-7, so TOP_CPUS is set to the step's own cores.
launch() {
  local name=$1
  local count=${share[$name]}
  local cpus
  cpus=$(IFS=,; echo "${free[*]:0:count}")
  free=("${free[@]:count}")
  pinned[$name]=$cpus
  started[$name]=$SECONDS
  state[$name]=running
  echo "ci: $name started on cores $cpus"
  (
    taskset -pc "$cpus" "$BASHPID" > /dev/null || { echo "cannot pin to cores $cpus"; exit 1; }
    export TOP_CPUS=$cpus
    eval "${command[$name]}"
  ) > "build/ci/$name.log" 2>&1 &
  job_name[$!]=$name
  running=$((running + 1))
}

report() {
  local name=$1 status=$2 note=$3
  echo
  echo "== $name, $note"
  if [ "$status" -eq 0 ]; then
    state[$name]=pass
    tail -n 3 "build/ci/$name.log"
    echo "-- $name: pass"
  else
    state[$name]=fail
    tail -n 30 "build/ci/$name.log"
    echo "-- $name: FAIL (build/ci/$name.log)"
  fi
}

not_run() {
  local name=$1 reason=$2
  echo "not run: $reason" > "build/ci/$name.log"
  report "$name" 1 "not run"
}

while :; do
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    prior=${after[$name]}
    if [ "$prior" != - ]; then
      case ${state[$prior]} in
        pass) ;;
        fail) not_run "$name" "$prior failed"; continue ;;
        left) not_run "$name" "$prior is left out by CI_GROUPS"; continue ;;
        *) continue ;;
      esac
    fi
    if [ "${#free[@]}" -ge "${share[$name]}" ]; then
      launch "$name"
    fi
  done

  [ "$running" -gt 0 ] || break
  wait -n -p done_pid
  status=$?
  running=$((running - 1))
  name=${job_name[$done_pid]}
  read -ra returned <<< "${pinned[$name]//,/ }"
  mapfile -t free < <(printf '%s\n' "${free[@]}" "${returned[@]}" | sort -n)
  report "$name" "$status" "$((SECONDS - started[$name])) s on cores ${pinned[$name]}"
done

for name in "${names[@]}"; do
  if [ "${state[$name]}" = waiting ]; then
    not_run "$name" "never given its cores"
  fi
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

passed=0
failed=0
failures=""
left_out=""
for name in "${names[@]}"; do
  case ${state[$name]} in
    pass) passed=$((passed + 1)) ;;
    fail) failed=$((failed + 1)); failures="$failures $name" ;;
    left) left_out="$left_out $name" ;;
  esac
done

echo
echo "ci: $SECONDS s on $total cores"
if [ -n "$left_out" ]; then
  echo "ci: left out by CI_GROUPS:$left_out"
fi
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
