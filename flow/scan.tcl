# =============================================================================
# scan.tcl    Scan flop replacement and tie sharing after the floorplan
# =============================================================================

# scan_replace crashes on this kit once the power grid exists, so it runs in
# the floorplan step
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Scan flops after replacement: $scan_flops"

# Tie cells
source [file join [file dirname [info script]] tie_share.tcl]
