# =============================================================================
# antenna.tcl    Antenna repair and timing on the global routes
# =============================================================================

# Cells on paths with slack are made smaller first, and the diodes then go
# on the final nets
source [file join [file dirname [info script]] recover_power.tcl]

# A ratio margin of 30% leaves room for the detailed router's longer wires
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# Diodes are loads, and on long nets up to 16 of them took a net over the
# fanout limit of 8 after the repair of this stage (run r06). Such nets are
# split here, routed again and given their own diodes, until a pass adds no
# buffer. Once repair_antennas has run, repair_design stops with EST-0104 on
# global-route parasitics, so these passes estimate from the placement, and
# the router follows the repair incrementally (started after it, detailed
# placement crashed in the router's callback).
set block [ord::get_db_block]
for {set pass 1} {$pass <= 3} {incr pass} {
    set cells [llength [$block getInsts]]
    estimate_parasitics -placement
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts "Antenna pass $pass: $added buffers added for diode loads"
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_antenna_$pass.rpt
    if {$added == 0} {
        break
    }
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    check_antennas
}
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

# -----------------------------------------------------------------------------
# Timing after global routing
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_clock_skew -setup -scenes slow -digits 3 >> $report
report_clock_skew -hold -scenes fast -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
