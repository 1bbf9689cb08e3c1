# =============================================================================
# recover_power.tcl    Cells on paths with slack made smaller after global route
# =============================================================================

# The placement repair sizes the fanout trees of the Liberty's fanout limit,
# the scan enable tree and the SRAM pin buffers before any path is known,
# and the timing repair sizes gates up on paths that later have slack. Once
# the global route repair has run, repair_timing -recover_power steps the
# cells of the given share of the paths with positive slack down in size
# while their slack stays positive. It does not keep the slew and
# capacitance limits, so repair_design follows at once, before the antenna
# repair (after it, repair_design stops with EST-0104 on global-route
# parasitics). The router follows both incrementally. The flow's own
# RECOVER_POWER step stops with STA-0103 on two corners (its report_power
# wants a scene), so this hook takes its place.

estimate_parasitics -global_routing
set recover_block [ord::get_db_block]
set recover_area_before 0.0
foreach inst [$recover_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set recover_area_before [expr {$recover_area_before + [$master getArea] / 1e6}]
    }
}
global_route -start_incremental
repair_timing -recover_power $::env(SCE_RECOVER_POWER) -verbose -match_cell_footprint
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_recover_power.rpt
set recover_area_after 0.0
foreach inst [$recover_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set recover_area_after [expr {$recover_area_after + [$master getArea] / 1e6}]
    }
}
puts [format "Recover power %s%%: cell area %.0f to %.0f um2" \
          $::env(SCE_RECOVER_POWER) $recover_area_before $recover_area_after]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
