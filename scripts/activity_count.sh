#!/usr/bin/env bash
# ============================================================================
# activity_count.sh    SRAM accesses and clock gate activity, workload run
# ============================================================================

set -eu
mode=${1:-run}
out=${ACTIVITY_WORK:-build/activity}
obj=${ACTIVITY_OBJ:-$out/obj}
macro=${ACTIVITY_MACRO:-u_sram.u_macro}
test_name=${ACTIVITY_TEST:-workload}
liberty=${ACTIVITY_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib}
netlist=${ACTIVITY_NETLIST:-}

ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/models/sg13g2_slgcp_1.v $ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

fail() {
  echo "ACTIVITY COUNT FAILED: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

count() {
  mkdir -p "$out" "$obj"
  local energies=$out/energies.tsv
  python3 scripts/activity_count.py --energies-only --liberty "$liberty" > "$energies" || { tail -n 1 "$energies"; exit 1; }
  echo "Liberty: $liberty"

  local rtl period started built finished
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_pix"))')
  started=$(date +%s)

  # Bench with the monitor bound beside it
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL +define+ACTIVITY_MACRO="$macro" --x-initial unique --x-assign unique \
    --Mdir "$obj" --top-module sce_tb -o bench -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $models $rtl tb/sce_tb_scene.sv tb/sce_tb.sv scripts/activity_monitor.sv \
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

  python3 scripts/activity_count.py --liberty "$liberty" --log "$log" --macro "$macro" \
    --out "$out" ${netlist:+--netlist "$netlist"} || exit 1
  echo "tables: $out/sram.tsv, $out/gates.tsv"
  echo "ACTIVITY COUNT PASSED"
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
  if [ "$verdict" -eq 0 ] || ! printf '%s\n' "$last" | grep -qF "ACTIVITY COUNT FAILED: $expected"; then
    echo "ACTIVITY SELFTEST FAILED: $name does not fail with '$expected' ($out/selftest/$name.log)"
    exit 1
  fi
}

selftest() {
  local bad=$out/selftest/bad
  mkdir -p "$bad/tables"

  # Liberty copies without the read group, and with an unreadable value
  python3 - "$liberty" "$bad" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
read = re.compile(r'internal_power\(\)\s*\{\s*when\s*:\s*"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN"\s*;.*?\n\s*\}\s*\n\s*\}', re.S)
removed, count = read.subn("", text)
if count != 1:
    sys.exit(f"the read group is not found once in {sys.argv[1]}")
open(f"{sys.argv[2]}/no_read_group.lib", "w").write(removed)
garbled, count = re.subn(r'(when\s*:\s*"A_MEN\s*&\s*A_WEN\s*&\s*!A_REN"\s*;\s*rise_power\("scalar"\)\{\s*values\s*\()[^)]*', r'\1"n/a"', text)
if count != 1:
    sys.exit(f"the write group is not found once in {sys.argv[1]}")
open(f"{sys.argv[2]}/bad_write_value.lib", "w").write(garbled)
EOF

  expect_failure no_read_group 'Liberty value not parsed: 0 A_CLK internal_power groups with when "A_MEN & !A_WEN & A_REN"' \
    env ACTIVITY_WORK="$out/selftest/no_read_group" ACTIVITY_LIB="$bad/no_read_group.lib" bash "$0" run
  expect_failure bad_write_value 'Liberty value not parsed: A_CLK rise_power for when "A_MEN  & A_WEN  & !A_REN"' \
    env ACTIVITY_WORK="$out/selftest/bad_write_value" ACTIVITY_LIB="$bad/bad_write_value.lib" bash "$0" run
  expect_failure wrong_macro "hierarchy name not found: Can't find definition of 'u_mem'" \
    env ACTIVITY_WORK="$out/selftest/wrong_macro" ACTIVITY_MACRO=u_sram.u_mem bash "$0" run
  expect_failure no_pass "no BENCH PASS line" \
    env ACTIVITY_WORK="$out/selftest/no_pass" ACTIVITY_OBJ="$obj" ACTIVITY_TEST=no_such_case bash "$0" run

  # Unchanged run, then its monitor lines with one count or name taken away
  env ACTIVITY_WORK="$out/selftest/good" ACTIVITY_OBJ="$obj" bash "$0" run > "$out/selftest/good.log" 2>&1 || true
  echo "good: $(tail -n 1 "$out/selftest/good.log")"
  if [ "$(tail -n 1 "$out/selftest/good.log")" != "ACTIVITY COUNT PASSED" ]; then
    echo "ACTIVITY SELFTEST FAILED: the unchanged run does not pass ($out/selftest/good.log)"
    exit 1
  fi

  local log=$out/selftest/good/$test_name.log
  sed 's/^ACTIVITY CLOCK clk_host .*/ACTIVITY CLOCK clk_host 0/' "$log" > "$bad/zero_host.log"
  sed '/^ACTIVITY MACRO sce_tb\.dut\.gen_bank\[3\]\./d' "$log" > "$bad/no_bank3.log"
  sed -E 's/^(ACTIVITY GATE sce_tb\.dut\.u_link\.u_host_out_gate\.u_cell\.u_activity) [0-9]+ /\1 0 /' "$log" > "$bad/zero_gate.log"
  for name in zero_host no_bank3 zero_gate; do
    if cmp -s "$log" "$bad/$name.log"; then
      echo "ACTIVITY SELFTEST FAILED: the $name edit leaves $log unchanged"
      exit 1
    fi
  done

  expect_failure zero_host "clock clk_host has zero rising edges" \
    python3 scripts/activity_count.py --liberty "$liberty" --log "$bad/zero_host.log" --out "$bad/tables"
  expect_failure no_bank3 "hierarchy name not found: sce_tb.dut.gen_bank[3].u_bank.u_sram.u_macro" \
    python3 scripts/activity_count.py --liberty "$liberty" --log "$bad/no_bank3.log" --out "$bad/tables"
  expect_failure zero_gate "clock of u_link/u_host_out_gate/u_cell has zero rising edges" \
    python3 scripts/activity_count.py --liberty "$liberty" --log "$bad/zero_gate.log" --out "$bad/tables"
  echo "ACTIVITY SELFTEST PASSED: 7 bad inputs fail with their expected lines, the unchanged run passes"
}

case "$mode" in
  run)      count ;;
  selftest) selftest ;;
  *)
    echo "usage: activity_count.sh [run|selftest]"
    exit 2
    ;;
esac
