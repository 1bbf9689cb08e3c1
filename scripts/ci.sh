#!/usr/bin/env bash
# ============================================================================
# ci.sh    Landing checks in order, with a pass count
# ============================================================================

set -u

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED (last lines of build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
  fi
}

step tools        bash scripts/check_tools.sh
step cases        make cases-check
step function     make function
step sweep        make sweep-trace
step sweep_self   make sweep-trace-selftest
step flow         make ci-flow
step xcheck       make xcheck
step flow_self    make ci-flow-selftest
step floorplan    make check-floorplan
step floorplan_self make check-floorplan-selftest
step early        make early
step tm2_self     make check-tm2-selftest
step pins_self    make check-pins-selftest VIEWS_LEF=views/sce.lef
step antenna_self make antenna-strict-selftest
step fill_self    make fill-timing-selftest
step crosskit     make crosskit
step crosskit_self make crosskit-selftest
step activity     make activity
step activity_self make activity-selftest
step reset_skew   make reset-skew
step reset_skew_self make reset-skew-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
