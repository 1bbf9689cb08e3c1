# =============================================================================
# eco.tcl    Timing and electrical repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Nets named like an instance (the clock trunks and splits) make the Verilog
# netlist unreadable and lose their parasitics, so they get a suffix
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "ECO nets renamed: $renamed"

# -----------------------------------------------------------------------------
# Parasitics of the routed wires
# -----------------------------------------------------------------------------

# The extraction rules are nominal. Sign-off takes their capacitance times
# 1.12 at the slow corner and 0.88 at the fast one, and so does the repair.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_nominal.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    puts [exec python3 [file join [file dirname [info script]] spef_scale.py] \
        $::env(RESULTS_DIR)/5_route_nominal.spef $::env(RESULTS_DIR)/5_route_$corner.spef $factor]
}

# The scale must show in the files, or the repair would time nominal wires
proc total_capacitance {path} {
    set total 0.0
    set nets 0
    set input [open $path]
    while {$nets < 2000 && [gets $input line] >= 0} {
        if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
            set total [expr {$total + $capacitance}]
            incr nets
        }
    }
    close $input
    return $total
}
set ratio [expr {[total_capacitance $::env(RESULTS_DIR)/5_route_slow.spef]
                 / [total_capacitance $::env(RESULTS_DIR)/5_route_fast.spef]}]
puts [format "ECO slow to fast capacitance ratio %.3f" $ratio]
if {$ratio < 1.2 || $ratio > 1.35} {
    error "eco: the corner scale did not reach the parasitics"
}
read_spef -corner slow $::env(RESULTS_DIR)/5_route_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_route_fast.spef

proc report_state {label} {
    puts [format "ECO %-8s setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_state before
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers

repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing again
# -----------------------------------------------------------------------------

# An incremental route of the touched nets did not converge on run r02 (1.1
# million markers after two passes), so every signal net is routed again on
# the repaired placement, as in the global and detailed route stages.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO wires removed: $destroyed"

source [file join [file dirname [info script]] route.tcl]
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_2_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_2_eco.sdc
