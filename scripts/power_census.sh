#!/usr/bin/env bash
# ============================================================================
# power_census.sh    Power breakdown of the final database
# ============================================================================

set -eu
results=${FLOW_RESULTS:-build/orfs/results/ihp-sg13g2/sce/base}
work=${FLOW_WORK:-build/orfs}
power=${CENSUS_POWER:-build/signoff/sce/power}
activity=${CENSUS_ACTIVITY:-build/activity}
out=${CENSUS_WORK:-build/census}
threads=${CENSUS_THREADS:-2}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

fail() {
  echo "POWER CENSUS FAILED: $1"
  exit 1
}

for path in "$results/6_final.odb" "$results/6_final.spef" "$results/6_final_sram_slow.spef" \
            "$power/instances.tsv" "$power/clocks.log" "$activity/sram.tsv" "$activity/gates.tsv"; do
  [ -f "$path" ] || fail "$path is missing"
done
mkdir -p "$out/lists"

# Clock network at typical and slow
census() {
  local corner=$1 libs=$2 spef=$3
  CENSUS_ODB=$results/6_final.odb CENSUS_LIBS="$libs" CENSUS_SDC=constraints/sce_func.sdc \
  CENSUS_SPEF=$spef CENSUS_OUT=$out/census_$corner.tsv PLATFORM_DIR=$platform \
    openroad -exit -no_splash -threads "$threads" scripts/clock_census.tcl > "$out/census_$corner.log" 2>&1 \
    || fail "census at $corner ($out/census_$corner.log)"
  grep -q "^CENSUS written" "$out/census_$corner.log" || fail "census at $corner did not finish"
}
census typ "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib" \
  "$results/6_final.spef" &
typical=$!
census slow "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $work/lib/${sram}_slow_1p08V_125C.lib" \
  "$results/6_final_sram_slow.spef" &
slow=$!
wait $typical || exit 1
wait $slow || exit 1

python3 scripts/clock_census.py "$out/census_typ.tsv" --power "$power/instances.tsv" \
  --ungated "$out/ungated_registers.tsv" > "$out/census_typ.txt" || fail "census summary at typical"
python3 scripts/clock_census.py "$out/census_slow.tsv" --power "$power/instances.tsv" \
  > "$out/census_slow.txt" || fail "census summary at slow"

# Groups, with the SRAM accesses of the workload
macro_mw=$(sed -n 's/^macro_mw\.[A-Za-z0-9_]* *= *\([0-9.]*\).*/\1/p' signoff/sce.toml)
python3 scripts/power_groups.py "$power" --sram "$activity/sram.tsv" ${macro_mw:+--macro-mw $macro_mw} \
  > "$out/groups.txt" || fail "power groups"

# Buffers by the stage that added them
stages=(1_synth:synthesis 2_floorplan:floorplan 3_3_place_gp:placement "3_place:placement repair"
        "4_cts:clock tree" "5_1_grt:global route repair" "5_2_route:detailed route"
        "5_4_eco_1:routed repair 1" "5_4_eco_2:routed repair 2" "5_4_eco_3:routed repair 3"
        "5_4_eco:routed repair 4" 6_final:final)
arguments=()
for entry in "${stages[@]}"; do
  stage=${entry%%:*}
  name=${entry#*:}
  [ -f "$results/$stage.odb" ] || fail "$results/$stage.odb is missing"
  CELL_LIST_ODB=$results/$stage.odb CELL_LIST_OUT=$out/lists/$stage.tsv \
    openroad -exit -no_splash scripts/cell_list.tcl > "$out/lists/$stage.log" 2>&1 || fail "cell list of $stage"
  [ "$stage" = 6_final ] || arguments+=("$name=$out/lists/$stage.tsv")
done
python3 scripts/cell_origin.py "$out/lists/6_final.tsv" "${arguments[@]}" --census "$out/census_typ.tsv" \
  --power "$power/instances.tsv" > "$out/origin.txt" || fail "buffers by origin"

cat "$out/groups.txt" "$out/origin.txt"
grep "^registers" "$out/census_typ.txt" "$out/census_slow.txt"
echo "POWER CENSUS PASSED: $out"
