# =============================================================================
# cell_list.tcl    Instances of one database with master and area
# =============================================================================

read_db $::env(CELL_LIST_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(CELL_LIST_OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out "[$inst getName]\t[$master getName]\t[format %.4f $area]"
}
close $out
puts "CELL LIST [llength [$block getInsts]] instances: $::env(CELL_LIST_OUT)"
