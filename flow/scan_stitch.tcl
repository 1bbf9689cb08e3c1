# =============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------

# Walk each clock from its port through clock gates and buffers
foreach clock {clk_pix clk_host} {
    set domain($clock) {}
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend domain($clock) $inst
            } elseif {[string match sg13g2_slgcp* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[string match sg13g2_buf* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {![[$inst getMaster] isBlock] && $master ne "sg13g2_antennanp"} {
                error "scan: $master [$inst getName] in the $clock network is neither flop, clock gate nor buffer"
            }
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set clocked [expr {[llength $domain(clk_pix)] + [llength $domain(clk_host)]}]
if {$clocked != $scan_flops} {
    error "scan: $clocked of $scan_flops scan flops found behind clk_pix and clk_host"
}

# First stages of the reset and Gray pointer synchronizers
proc synchronizer {inst} {
    set name [$inst getName]
    return [expr {[string match u_reset/* $name] || [string match u_link/u_*_fifo/*sync*/* $name]}]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Each chain is a band of the die, cut into an even number of lanes and read
# as a serpentine from the west edge, so it starts and ends next to its pins.
# The lane count L = sqrt(N * H / (3 * W)) balances lane length against the
# vertical steps between neighbours within a lane.
proc serpentine {flops} {
    set points {}
    foreach inst $flops {
        lappend points [concat [location $inst] [list $inst]]
    }
    set points [lsort -integer -index 1 $points]
    set count  [llength $points]
    set xs     [lsort -integer [lmap point $points {lindex $point 0}]]
    set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $points end 1] - [lindex $points 0 1])}]
    set lanes  [expr {max(2, 2 * round(sqrt(double($count) * $height / (3.0 * $width)) / 2.0))}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * $count / $lanes}]
        set last  [expr {($lane + 1) * $count / $lanes - 1}]
        set sorted [lsort -integer -index 0 [lrange $points $first $last]]
        if {$lane % 2} {
            set sorted [lreverse $sorted]
        }
        foreach point $sorted {
            lappend order [lindex $point 2]
        }
    }
    return $order
}

# A chain never ends on a synchronizer flop, so its scan output is never a
# metastable first stage
proc move_synchronizers_off_end {order} {
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [synchronizer [lindex $order $end]]} {
        incr end -1
    }
    if {$end == 0} {
        error "scan: chain holds only synchronizer flops"
    }
    return [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
}

# Chains 0 to 6 take equal bands of clk_pix flops, matched to their pins by
# height. Chain 7 takes every clk_host flop.
set pix_chains {0 1 2 3 4 5 6}
set pix_flops [lsort -integer -index 1 [lmap inst $domain(clk_pix) {concat [location $inst] [list $inst]}]]
set by_pin [lsort -integer -index 1 [lmap chain $pix_chains {list $chain [lindex [port_location "scan_in\[$chain\]"] 1]}]]
set bands [llength $pix_chains]
set count [llength $pix_flops]
for {set band 0} {$band < $bands} {incr band} {
    set chain [lindex $by_pin $band 0]
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set members($chain) [lmap point [lrange $pix_flops $first $last] {lindex $point 2}]
}
set members(7) $domain(clk_host)

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set enable_net  [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set enable_net [[$inst findITerm X] getNet]
        break
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Port buffers go to the core edge next to their pin
proc place_near {inst x y} {
    set core_x [[[ord::get_db_block] getCoreArea] xMin]
    $inst setLocation [expr {max($x, $core_x)}] $y
    $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/3_3_scan_chains.txt w]
puts $report "# Scan chains of sce, written by flow/scan_stitch.tcl"
puts $report [format "# %-5s %-9s %6s %12s  %s" chain clock flops wire_um "first flop / last flop"]

for {set chain 0} {$chain < 8} {incr chain} {
    set order [move_synchronizers_off_end [serpentine $members($chain)]]

    # Scan input buffer at the pin, then the chain through SCD, flop to flop
    lassign [port_location "scan_in\[$chain\]"] pin_x pin_y
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_near $input_buffer $pin_x $pin_y
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set link [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$input_buffer findITerm X] connect $link

    set wire 0
    lassign [list $pin_x $pin_y] last_x last_y
    foreach inst $order {
        [$inst findITerm SCD] connect $link
        [$inst findITerm SCE] connect $enable_net
        set output [$inst findITerm Q]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $link
        }
        lassign [location $inst] x y
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }

    # The tie cell that held scan_out low gives way to an output buffer
    lassign [port_location "scan_out\[$chain\]"] pin_x pin_y
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_near $output_buffer $pin_x $pin_y
    [$output_buffer findITerm A] connect $link
    [$output_buffer findITerm X] connect $out_net
    incr wire [expr {abs($pin_x - $last_x) + abs($pin_y - $last_y)}]

    set clock [expr {$chain == 7 ? "clk_host" : "clk_pix"}]
    puts $report [format "  %-5d %-9s %6d %12.0f  %s / %s" $chain $clock [llength $order] [expr {double($wire) / $dbu}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "Scan chain %d  %-8s %5d flops  %8.0f um" $chain $clock [llength $order] [expr {double($wire) / $dbu}]]
}
close $report

global_connect

orfs_write_db $::env(RESULTS_DIR)/3_3_place_scan.odb
