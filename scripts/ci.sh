#!/bin/bash
# ============================================================================
# ci.sh: checks of every landing
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "build/ci/$name.log"
    echo "-- $name: FAIL (build/ci/$name.log)"
  fi
}

unit_benches() {
  local script
  for script in tests/unit/run_*.sh; do
    bash "$script" || return 1
  done
}

# sources
step lint             make lint
step unit-benches     unit_benches
step model            python3 -m pytest -q model

# testbench, mutants and the configuration against the locked limits
step bench-cluster    signoff run signoff/ilb_cluster.toml --only lock,design,bench,coverage,mutants
step bench-partition  signoff run signoff/ilb_port_group.toml --only lock,design,bench,coverage,mutants

# partition at full size to GDS
step partition-final  make LEVEL=ilb_port_group final
step partition-plan   make LEVEL=ilb_port_group check-floorplan check-floorplan-bad
step partition-early  make LEVEL=ilb_port_group early
step partition-routed make LEVEL=ilb_port_group routed-checks
step partition-equiv  make LEVEL=ilb_port_group equivalence

# top at full size through detailed routing, the partition's views inside
step cluster-place    make top-place
step cluster-early    make top-early
step cluster-route    make top-route
step cluster-routed   make top-routed-checks
step cluster-final    make top-final
step cluster-plan     make check-top-floorplan check-top-floorplan-bad
step cluster-slvt     make slvt-share
step cluster-equiv    make top-equivalence

echo
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
