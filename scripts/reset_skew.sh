#!/usr/bin/env bash
# ============================================================================
# reset_skew.sh    RESET status bits after skewed reset removal
# ============================================================================

# The self-test builds a copy of the RTL folder with sce_reset.sv and
# sce_packer.sv of release 1.2 (commit 7d7044f), which report a false
# host-side reset when u_host_seen_pix leaves reset one edge late. It must
# fail the host_seen_late case with bit 9 set and pass the pix_reset case.

set -eu
rtl=${1:-rtl}
mode=${2:-run}
out=build/reset_skew/$mode
bad_commit=7d7044f
mkdir -p "$out"
test -d "$rtl" || { echo "RESET SKEW FAIL: no RTL folder $rtl"; exit 1; }

# Self-test input
if [ "$mode" = "selftest" ]; then
  rm -rf "$out/rtl"
  cp -r "$rtl" "$out/rtl"
  rtl=$out/rtl
  for file in sce_reset.sv sce_packer.sv; do
    git show "$bad_commit:rtl/$file" > "$rtl/$file" \
      || { echo "RESET SKEW SELFTEST FAIL: rtl/$file of $bad_commit not in the history"; exit 1; }
  done
elif [ "$mode" != "run" ]; then
  echo "RESET SKEW FAIL: unknown mode $mode"
  exit 1
fi

# Build
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --threads 1 --top-module sce_reset_skew_tb -I"$rtl" -Mdir "$out/obj" -o bench \
  $files tests/reset_skew/sce_reset_skew_tb.sv tb/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -DFUNCTIONAL > "$out/build.log" 2>&1 \
  || { echo "RESET SKEW FAIL: bench does not build, see $out/build.log"; exit 1; }

# Cases
if [ "$mode" = "selftest" ]; then
  cases="host_seen_late pix_reset"
else
  cases="pix_reset host_seen_late pix_release_late power_up"
fi
passed=0
failed=""
for name in $cases; do
  log=$out/$name.log
  verdict=0
  timeout 60 "$out/obj/bench" +case=$name > "$log" 2>&1 || verdict=$?
  line=$(grep -m 1 "^RESET_SKEW \(PASS\|FAIL\) $name:" "$log" || echo "RESET_SKEW FAIL $name: no verdict line, exit $verdict")
  echo "$line"
  if [ $verdict -eq 0 ] && [ "${line#RESET_SKEW PASS}" != "$line" ]; then
    passed=$((passed + 1))
  else
    failed="$failed $name"
  fi
done

if [ "$mode" = "selftest" ]; then
  grep -q "^RESET_SKEW FAIL host_seen_late: word .*, bit 9 set, bit 8 set, expected bit 9 clear" "$out/host_seen_late.log" \
    || { echo "RESET SKEW SELFTEST FAIL: the false bit 9 of release 1.2 was not caught"; exit 1; }
  [ "$failed" = " host_seen_late" ] \
    || { echo "RESET SKEW SELFTEST FAIL: the pix_reset case did not pass on release 1.2"; exit 1; }
  echo "RESET SKEW SELFTEST PASS"
  exit 0
fi

count=$(echo $cases | wc -w)
if [ -n "$failed" ]; then
  echo "RESET SKEW FAIL: $passed of $count cases passed; failed:$failed"
  exit 1
fi
echo "RESET SKEW PASS: $count of $count cases"
