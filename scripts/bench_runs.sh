#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh    Named testbench runs outside sign-off
# ============================================================================

# RTL=FOLDER builds the bench from that folder's copy of the RTL, so that a
# run can be repeated on an earlier release.

set -u
runs=${*:-sop_short_eop sop_short_sol}
rtl=${RTL:-rtl}
out=build/bench_runs
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --threads 1 --top-module sce_tb -I$rtl -Mdir "$out/obj" -o bench \
  $files tb/sce_tb_scene.sv tb/sce_tb.sv tb/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -DFUNCTIONAL > "$out/build.log" 2>&1 \
  || { echo "bench_runs: the bench does not build, see $out/build.log"; exit 1; }

failed=0
for name in $runs; do
  log=$out/$name.log
  timeout 120 "$out/obj/bench" +test=$name +period_ns=8.47 > "$log" 2>&1
  if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    echo "$name: BENCH PASS"
  else
    failed=$((failed + 1))
    echo "$name: fails, $(grep -m 1 "BENCH FAIL\|Assertion failed\|ERROR" "$log" || echo "no verdict line")"
  fi
done
[ "$failed" -eq 0 ]
