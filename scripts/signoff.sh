#!/usr/bin/env bash
# ============================================================================
# signoff.sh    Build to GDS, then sign-off and own layout checks
# ============================================================================

set -u

threads=${FLOW_THREADS:-12}
check_threads=${CHECK_THREADS:-4}
signoff_jobs=${SIGNOFF_JOBS:-10}
signoff_args=${SIGNOFF_ARGS:---record}
steps=build/signoff_steps
rm -rf "$steps"
mkdir -p "$steps"
times="$steps/times.txt"
: > "$times"

# A step's log, status and wall time go to build/signoff_steps
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$steps/$name.log" 2>&1; then
    echo "pass" > "$steps/$name.status"
    echo "=== $name: passed"
  else
    echo "fail" > "$steps/$name.status"
    echo "=== $name: FAILED (last lines of $steps/$name.log)"
    tail -n 30 "$steps/$name.log"
  fi
  printf '%-16s %6d s\n' "$name" $(( $(date +%s) - start )) >> "$times"
}

# The layout comes first, since every later step reads it
step build make final FLOW_THREADS="$threads"
python3 scripts/stage_times.py build/orfs/logs/ihp-sg13g2/sce/base > "$steps/stage_times.txt" \
  || echo "fail" > "$steps/stage_times.status"
if [ "$(cat $steps/build.status)" != "pass" ]; then
  echo "the build failed, so nothing was checked"
  exit 1
fi

# Hand-off views, which sign-off compares with the committed ones
step views make views VIEWS_JOBS=6

# Sign-off in full, both modes, beside the own checks on the same database
step signoff signoff run signoff/sce.toml -j "$signoff_jobs" $signoff_args --out build/signoff/sce &
signoff_pid=$!

step pins            make check-pins
step pins_self       make check-pins-selftest
step floorplan       make check-floorplan
step tm2             make check-tm2
step tm2_self        make check-tm2-selftest
step clocks          make clock-report FLOW_THREADS="$check_threads"
step clocks_self     make clock-report-selftest FLOW_THREADS="$check_threads"
step scan_shift      make scan-shift FLOW_THREADS="$check_threads"
step scan_shift_self make scan-shift-selftest FLOW_THREADS="$check_threads"
step xcheck          make xcheck
step sram            make sram-check FLOW_THREADS="$check_threads"
step sram_self       make sram-check-selftest FLOW_THREADS="$check_threads"
step fill_timing     make fill-timing FLOW_THREADS="$check_threads"
step fill_self       make fill-timing-selftest
step antenna         make antenna-strict FLOW_THREADS="$check_threads"
step antenna_self    make antenna-strict-selftest
step crosskit        make crosskit
step crosskit_self   make crosskit-selftest
step activity        make activity

wait "$signoff_pid"
tail -n 60 "$steps/signoff.log"

# Power by group and the clock network, from the sign-off run's power report
step power_census    make power-census FLOW_THREADS="$check_threads"

passed=$(grep -l '^pass$' "$steps"/*.status | wc -l)
failed=$(grep -l '^fail$' "$steps"/*.status | wc -l)
echo
cat "$times"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
