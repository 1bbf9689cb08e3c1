# =============================================================================
# clock_repair.tcl    Tree fixes and timing repair after CTS
# =============================================================================

source [file join [file dirname [info script]] clock_fanout.tcl]

# Port budgets follow the built tree, so the flow constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SCE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_sizing.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_far.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] sram_hold.tcl]

# Setup repair is capped, since the worst lane paths held it at -0.95 ns
# from about the 500th pass on. Hold repair follows on its own.
repair_timing_helper -setup -max_iterations $::env(SCE_SETUP_REPAIR_PASSES)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
