#!/usr/bin/env bash
# ============================================================================
# register_enables.sh    Ungated register changes and enables, workload run
# ============================================================================

set -eu
mode=${1:-run}
out=${REGISTER_WORK:-build/enables}
obj=${REGISTER_OBJ:-$out/obj}
solver=${REGISTER_SOLVER:-u_sweep.u_solver}
test_name=${REGISTER_TEST:-workload}
registers=${REGISTER_LIST:-build/census/ungated_registers.tsv}
liberty=${REGISTER_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
rtl_root=${REGISTER_RTL:-.}

ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/models/sg13g2_slgcp_1.v $ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

fail() {
  echo "REGISTER ENABLES FAILED: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

count() {
  mkdir -p "$out" "$obj"
  local rtl period started built finished
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_pix"))')
  started=$(date +%s)

  # Bench with the monitor bound beside it
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL +define+REGISTER_SOLVER="$solver" --x-initial unique --x-assign unique \
    --Mdir "$obj" --top-module sce_tb -o bench -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $models $rtl tb/sce_tb_scene.sv tb/sce_tb.sv scripts/register_monitor.sv \
    > "$out/build.log" 2>&1 || {
      if grep -q "Can't find definition" "$out/build.log"; then
        fail "hierarchy name not found: $(grep -m 1 -o "Can't find definition.*" "$out/build.log")"
      fi
      fail "the bench does not build ($out/build.log)"
    }
  built=$(date +%s)

  # The bench has its own watchdog, and the time-out only catches a hang
  local log=$out/$test_name.log verdict=0
  timeout 1800 "$obj/bench" +verilator+seed+1 +test="$test_name" +period_ns="$period" > "$log" 2>&1 || verdict=$?
  finished=$(date +%s)
  if [ "$verdict" -eq 124 ]; then
    fail "the bench timed out after 1800 s ($log)"
  fi
  grep -E '^(summary|FIGURE|BENCH)' "$log" || true
  if [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ] || grep -q '^BENCH FAIL' "$log"; then
    fail "no BENCH PASS line in $log"
  fi
  echo "wall time: build $((built - started)) s, simulation $((finished - built)) s"

  python3 scripts/register_enables.py --log "$log" --registers "$registers" --liberty "$liberty" \
    --rtl "$rtl_root" --out "$out" || exit 1
  echo "REGISTER ENABLES PASSED"
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Runs one bad input and requires its failure line
expect_failure() {
  local name=$1 expected=$2 verdict=0 last
  shift 2
  "$@" > "$out/selftest/$name.log" 2>&1 || verdict=$?
  last=$(tail -n 1 "$out/selftest/$name.log")
  echo "$name: exit $verdict, $last"
  if [ "$verdict" -eq 0 ] || ! printf '%s\n' "$last" | grep -qF "REGISTER ENABLES FAILED: $expected"; then
    echo "REGISTER SELFTEST FAILED: $name does not fail with '$expected' ($out/selftest/$name.log)"
    exit 1
  fi
}

selftest() {
  local bad=$out/selftest/bad
  mkdir -p "$bad/tables" "$bad/rtl/rtl"

  expect_failure wrong_solver "hierarchy name not found: Can't find definition of 'u_solve'" \
    env REGISTER_WORK="$out/selftest/wrong_solver" REGISTER_SOLVER=u_sweep.u_solve bash "$0" run
  expect_failure no_pass "no BENCH PASS line" \
    env REGISTER_WORK="$out/selftest/no_pass" REGISTER_OBJ="$obj" REGISTER_TEST=no_such_case bash "$0" run

  # Unchanged run, then its inputs with one fact taken away or changed
  env REGISTER_WORK="$out/selftest/good" REGISTER_OBJ="$obj" bash "$0" run > "$out/selftest/good.log" 2>&1 || true
  echo "good: $(tail -n 1 "$out/selftest/good.log")"
  if [ "$(tail -n 1 "$out/selftest/good.log")" != "REGISTER ENABLES PASSED" ]; then
    echo "REGISTER SELFTEST FAILED: the unchanged run does not pass ($out/selftest/good.log)"
    exit 1
  fi

  local log=$out/selftest/good/$test_name.log
  sed '/^REGISTERS GROUP solver\.quad_top /d' "$log" > "$bad/no_quad_top.log"
  sed -E 's/^(REGISTERS GROUP solver\.product .*) [0-9]+$/\1 7/' "$log" > "$bad/product_mismatch.log"
  sed -E 's/^(REGISTERS GROUP sched\.row( [0-9]+){7}) [0-9]+ /\1 5 /' "$log" > "$bad/row_outside.log"
  printf 'clk_pix\tu_sweep/u_solver/spare[0]$_DFF_PN0_\tsg13g2_sdfrbpq_1\n' | cat "$registers" - > "$bad/unknown.tsv"
  cp -r rtl/. "$bad/rtl/rtl/"
  sed -i 's/delay\[0\] <= entry;/delay[0] <= entry_next;/' "$bad/rtl/rtl/sce_ingest.sv"
  for name in no_quad_top product_mismatch row_outside; do
    if cmp -s "$log" "$bad/$name.log"; then
      echo "REGISTER SELFTEST FAILED: the $name edit leaves $log unchanged"
      exit 1
    fi
  done
  if cmp -s rtl/sce_ingest.sv "$bad/rtl/rtl/sce_ingest.sv"; then
    echo "REGISTER SELFTEST FAILED: the RTL edit leaves sce_ingest.sv unchanged"
    exit 1
  fi

  local table="python3 scripts/register_enables.py --registers $registers --liberty $liberty --out $bad/tables"
  expect_failure no_quad_top "hierarchy name not found: no counts for solver.quad_top" \
    $table --rtl . --log "$bad/no_quad_top.log"
  expect_failure product_mismatch "solver.product: the gated copy differs from the register in 7 cycles where it is read" \
    $table --rtl . --log "$bad/product_mismatch.log"
  expect_failure row_outside "sched.row: 5 changes without its RTL load condition" \
    $table --rtl . --log "$bad/row_outside.log"
  expect_failure unknown_register 'register not mapped to a group: u_sweep/u_solver/spare[0]$_DFF_PN0_' \
    python3 scripts/register_enables.py --registers "$bad/unknown.tsv" --liberty "$liberty" --out "$bad/tables" \
    --rtl . --log "$log"
  expect_failure moved_line "RTL line not found: rtl/sce_ingest.sv:450 does not hold 'delay[0] <= entry;'" \
    $table --rtl "$bad/rtl" --log "$log"
  echo "REGISTER SELFTEST PASSED: 7 bad inputs fail with their expected lines, the unchanged run passes"
}

case "$mode" in
  run)      count ;;
  selftest) selftest ;;
  *)
    echo "usage: register_enables.sh [run|selftest]"
    exit 2
    ;;
esac
