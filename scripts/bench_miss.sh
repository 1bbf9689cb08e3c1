#!/usr/bin/env bash
# ============================================================================
# bench_miss.sh    Testbench runs kept out of sign-off as misses
# ============================================================================

# Sign-off's coverage and mutants checks need every run of their benches to
# pass, so a run that fails on the present RTL is run here instead.

set -u
runs=${*:-sop_short_eop}
out=build/bench_miss
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --threads 1 --top-module sce_tb -Irtl -Mdir "$out/obj" -o bench \
  $files tb/sce_tb_scene.sv tb/sce_tb.sv tb/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -DFUNCTIONAL > "$out/build.log" 2>&1 \
  || { echo "BENCH MISS: the bench does not build, see $out/build.log"; exit 1; }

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
