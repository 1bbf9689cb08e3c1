# =============================================================================
# e03_recover_power.tcl    Trial e03: repair_timing -recover_power on a
#                          global-route database, timing only
# =============================================================================
#
# Reads a 5_1_grt.odb with both flow corners (slow, fast), estimates the
# global-route parasitics, and prints cell area (standard cells, fill and
# SRAMs aside), setup WNS / TNS, hold WNS and the count of slew,
# capacitance and fanout misses before and after repair_timing
# -recover_power E03_PERCENT, and again after repair_design (margins of 20%,
# as the flow) and a new estimate. It writes nothing to the database.
# Run from the checkout:
#
#     E03_RESULTS=build/orfs/results/ihp-sg13g2/sce/base E03_LIB=build/orfs/lib \
#         E03_PERCENT=100 openroad -exit -no_splash -threads 3 runs/e03_recover_power.tcl
#
# Trial e03 ran it on the 5_1_grt.odb of trial t10, which equals r12's.

foreach name {E03_RESULTS E03_LIB E03_PERCENT} {
    if {![info exists ::env($name)]} {
        error "e03: $name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(E03_LIB)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(E03_LIB)/${sram}_fast_1p32V_m55C.lib
read_db $::env(E03_RESULTS)/5_1_grt.odb
read_sdc $::env(E03_RESULTS)/5_1_grt.sdc
# layer_parasitics.tcl reads the platform folder from the environment
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/layer_parasitics.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc area {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *fill* [$master getName]]} {
            continue
        }
        set total [expr {$total + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $total
}

proc state {label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    puts [format "E03 %-20s area %.0f um2, setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d slew, capacitance or fanout misses" \
        $label [area] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [regexp -all {VIOLATED} $text]]
}

state before
repair_timing -recover_power $::env(E03_PERCENT) -verbose -match_cell_footprint
state recovered
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
state repaired
