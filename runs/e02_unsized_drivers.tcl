# =============================================================================
# e02_unsized_drivers.tcl    Trial e02: buffers beside slow drivers that have
#                            no larger size, timing only
# =============================================================================
#
# The trial of the buffering of flow/eco.tcl (unsized_slow_drivers,
# buffer_slow_drivers) on a final database with its fill-timing parasitics,
# without placement or routing: setup at slow in the functional mode with
# and without grounded fill, before and after a buf_4 is put at the output
# of each driver without a larger size on a path within 0.6 ns of failing
# whose output slews more than 0.6 ns, and kept where the worst slack
# through the driver improves by 20 ps or more. The two nets of each buffer
# have placement estimates; every other net keeps its extraction. The
# procedures are read from flow/eco.tcl itself. Run from the checkout:
#
#     E02_RESULTS=build/orfs/results/ihp-sg13g2/sce/base E02_LIB=build/orfs/lib \
#         openroad -exit -no_splash -threads 4 runs/e02_unsized_drivers.tcl
#
# It reads 6_final.odb, 6_final_nofill_slow.spef and 6_final_fill_slow.spef
# of make fill-timing, and writes nothing.

set results $::env(E02_RESULTS)
set lib     $::env(E02_LIB)
define_corners nofill fill
foreach corner {nofill fill} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner $corner $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $results/6_final.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/sce_func.sdc
set_propagated_clock [all_clocks]
# Estimates first, so that the nets that a buffer changes get placement
# estimates, as in a repair round
estimate_parasitics -placement
read_spef -corner nofill $results/6_final_nofill_slow.spef
read_spef -corner fill $results/6_final_fill_slow.spef

proc report_setup {label} {
    puts [format "E02 %-7s setup nofill %.3f ns, fill %.3f ns, TNS fill %.3f ns" $label \
        [sta::worst_slack -scene nofill -max] [sta::worst_slack -scene fill -max] \
        [sta::total_negative_slack -scene fill -max]]
}

# The three procedures as flow/eco.tcl defines them
set source [open flow/eco.tcl]
set text [read $source]
close $source
foreach name {larger_master unsized_slow_drivers buffer_slow_drivers} {
    set start [string first "\nproc $name " $text]
    set end [string first "\n\}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "e02: flow/eco.tcl has no procedure $name"
    }
    eval [string range $text $start [expr {$end + 2}]]
}

report_setup before
buffer_slow_drivers [ord::get_db_block] [unsized_slow_drivers [ord::get_db_block] 0.6 0.6] 0.02
report_setup after
report_checks -path_delay max -scene fill -group_path_count 5 -digits 3 -format end
