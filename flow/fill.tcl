# =============================================================================
# fill.tcl    Net names and metal density fill
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

source [file join [file dirname [info script]] eco_names.tcl]

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# The rules come from the platform's file, cut to the block's layers by
# scripts/fill_config.py. Fill stays inside the core, clear of the pins on
# the die edge.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
density_fill -rules $::env(SCE_FILL_CONFIG) \
    -area [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Fill beside the wires of the paths closest to failing is cleared, since
# the extraction does not see its coupling
source [file join [file dirname [info script]] fill_keepout.tcl]

# Fill per layer
set fills [dict create]
foreach fill [$block getFills] {
    dict incr fills [[$fill getTechLayer] getName]
}
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[dict exists $fills $name]} {
        puts [format "Fill  %-10s %8d" $name [dict get $fills $name]]
    }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
