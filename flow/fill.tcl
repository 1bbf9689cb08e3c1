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

# Fill per layer: its shapes, their area and their density over the core
# and over the die (fill alone, without the wires and cells)
set fills [dict create]
set fill_area [dict create]
foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr fills $name
    if {![dict exists $fill_area $name]} {
        dict set fill_area $name 0.0
    }
    dict set fill_area $name [expr {[dict get $fill_area $name] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[dict exists $fills $name]} {
        set area [dict get $fill_area $name]
        puts [format "Fill  %-10s %8d shapes %11.1f um2  density %6.2f%% of the core, %6.2f%% of the die" \
            $name [dict get $fills $name] $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $area / $die_area}]]
    }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
