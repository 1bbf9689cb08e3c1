# =============================================================================
# sram_clock.tcl    SRAM clock pins on early taps of clk_pix
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Taps of the ungated clk_pix tree
# -----------------------------------------------------------------------------

# Nets driven by trunk and tree buffers, clock gates excluded
set taps {}
set queue [list [[$block findBTerm clk_pix] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend taps $output
            lappend queue [$output getNet]
        }
    }
}
puts "Taps in the ungated clk_pix tree: [llength $taps]"

# -----------------------------------------------------------------------------
# SRAM clock pins on early taps
# -----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# tap whose arrival best matches the bank registers' mean arrival less the
# lead. The lead helps the read path and covers the SRAM input hold. The
# choice is measured and made again twice, and the best of three stays.
set lead    $::env(SCE_SRAM_CLOCK_LEAD)
set radius  [expr {round(400 * $dbu)}]
set master  [[ord::get_db] findMaster sg13g2_buf_4]
set tap_arrivals {}
foreach tap $taps {
    lappend tap_arrivals [list $tap [arrival $tap]]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

foreach inst $srams {
    regexp {^(gen_bank\\?\[[0-7]\\?\])} [$inst getName] -> bank
    set flops {}
    foreach other [$block getInsts] {
        if {[string match sg13g2_sdf* [[$other getMaster] getName]] && [string first $bank [$other getName]] == 0} {
            lappend flops [$other findITerm CLK]
        }
    }
    set total 0.0
    foreach clock_pin $flops {
        set total [expr {$total + [arrival $clock_pin]}]
    }
    set ::register_arrival($inst) [expr {$total / [llength $flops]}]

    set clock_pin [$inst findITerm A_CLK]
    lassign [pin_center $clock_pin] x y
    set buffer [odb::dbInst_create $block $master "[$inst getName]_clock_buffer"]
    set edge [expr {[$inst getOrient] eq "R0" ? -2 * $dbu : 2 * $dbu}]
    $buffer setLocation $x [expr {$y + $edge}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$inst getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    set diode [$block findInst "[$inst getName]_clock_diode"]
    if {$diode ne "NULL"} {
        $diode setDoNotTouch 0
        [$diode findITerm A] connect $net
        $diode setDoNotTouch 1
    }
    set ::sram_buffer($inst) $buffer
    set correction($inst) 0.15
}

proc lead_of {inst} {
    return [expr {$::register_arrival($inst) - [arrival [$inst findITerm A_CLK]]}]
}

# A tap with 8 loads is full, since the SRAM buffer would be a ninth
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc connect_tap {inst tap} {
    set input [$::sram_buffer($inst) findITerm A]
    $input disconnect
    $input connect [$tap getNet]
}

foreach inst $srams {
    set best_tap($inst) ""
    set best_miss($inst) 1e9
}

for {set round 0} {$round < 3} {incr round} {
    foreach inst $srams {
        lassign [pin_center [$inst findITerm A_CLK]] x y
        set target [expr {$::register_arrival($inst) - $lead - $correction($inst)}]
        set best ""
        foreach entry $tap_arrivals {
            lassign $entry tap tap_arrival
            lassign [pin_center $tap] tap_x tap_y
            if {abs($tap_x - $x) + abs($tap_y - $y) > $radius} {
                continue
            }
            if {[load_count [$tap getNet]] >= 8 && [$tap getNet] ne [[$::sram_buffer($inst) findITerm A] getNet]} {
                continue
            }
            set error [expr {abs($tap_arrival - $target)}]
            if {$best eq "" || $error < $best_error} {
                lassign [list $tap $error] best best_error
            }
        }
        if {$best eq ""} {
            error "clock: no tap of clk_pix within [expr {$radius / $dbu}] um of [$inst getName]/A_CLK"
        }
        connect_tap $inst $best
        set chosen($inst) $best
    }
    estimate_parasitics -placement
    foreach inst $srams {
        set miss [expr {abs([lead_of $inst] - $lead)}]
        if {$miss < $best_miss($inst)} {
            set best_miss($inst) $miss
            set best_tap($inst) $chosen($inst)
        }
        set correction($inst) [expr {[arrival [$inst findITerm A_CLK]] - [arrival [$::sram_buffer($inst) findITerm A]]}]
        puts [format "SRAM clock round %d  %-40s registers %.3f ns  A_CLK %.3f ns  lead %.3f ns" $round [$inst getName] \
            $::register_arrival($inst) [arrival [$inst findITerm A_CLK]] [lead_of $inst]]
    }
}

# The best tap of the three rounds stays
foreach inst $srams {
    connect_tap $inst $best_tap($inst)
}
estimate_parasitics -placement

set output [open $::env(REPORTS_DIR)/4_1_sram_clock.txt w]
puts $output "# SRAM clock lead over the bank registers after CTS, slow corner, placement parasitics"
puts $output "# Written by flow/sram_clock.tcl"
puts $output [format "# %-44s %12s %12s %10s" sram registers_ns a_clk_ns lead_ns]
foreach inst $srams {
    set sram_arrival [arrival [$inst findITerm A_CLK]]
    puts $output [format "  %-44s %12.3f %12.3f %10.3f" [$inst getName] $::register_arrival($inst) $sram_arrival \
        [expr {$::register_arrival($inst) - $sram_arrival}]]
}
close $output
