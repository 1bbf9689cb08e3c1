# =============================================================================
# sram_check.tcl    SRAM pin loads, slews and drivers per corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Design targets at slow, below the sign-off limits of 64 fF and 0.595 ns
set output_load_target 55e-15
set input_slew_target  0.45
set reach              60.0

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The corner files of eco_extract.tcl; a missing scale would pass the checks
# on nominal wires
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

set stem $::env(RESULTS_DIR)/$::env(SCE_ECO_SPEF)
set ratio [expr {[total_capacitance $stem\_slow.spef] / [total_capacitance $stem\_fast.spef]}]
if {$ratio < 1.2 || $ratio > 1.35} {
    error "sram_check: the corner scale did not reach the parasitics (slow to fast $ratio)"
}
foreach corner {slow typ fast} {
    read_spef -corner $corner $stem\_$corner.spef
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

set failures 0

proc result {passed name text} {
    global failures
    if {$passed} {
        puts [format "PASS  %-14s %s" $name $text]
    } else {
        puts [format "FAIL  %-14s %s" $name $text]
        incr failures
    }
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Worst rising or falling slew of a pin at one corner
proc slew {pin scene} {
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    set worst ""
    foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
        foreach part [split $value :] {
            if {$worst eq "" || $part > $worst} {
                set worst $part
            }
        }
    }
    if {$worst eq ""} {
        error "sram_check: no slew for [get_full_name $pin] at $scene"
    }
    return $worst
}

# Slew and capacitance misses of the other pins, as the slack of each
proc other_misses {scene} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes $scene -digits 4
    set text [sta::redirect_string_end]
    set misses [dict create slew {} capacitance {}]
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
            if {![string match */u_macro/* $pin]} {
                dict lappend misses $kind [list $slack $pin $value $limit]
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "sram_check: unparsed line: $line"
        }
    }
    return $misses
}

# -----------------------------------------------------------------------------
# Pins of every SRAM
# -----------------------------------------------------------------------------

set outputs {}
set inputs  {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1} {
                lappend outputs $iterm
            }
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "sram_check: [pin_name $iterm] has no driver"
        }
        if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend inputs [list $iterm $driver]
        }
    }
}
puts "SRAM pins: [llength $outputs] outputs with loads, [llength $inputs] inputs driven by logic"

# -----------------------------------------------------------------------------
# Loads, slews and timing per corner
# -----------------------------------------------------------------------------

foreach scene {slow typ fast} {
    set worst_load 0.0
    set over_limit 0
    set over_target 0
    foreach iterm $outputs {
        set net [get_nets -of_objects [sta_pin $iterm]]
        set load [sta::Net_capacitance $net [sta::find_scene $scene] max]
        if {$load > $worst_load} {
            set worst_load $load
            set worst_output [pin_name $iterm]
        }
        incr over_limit  [expr {$load > 64e-15}]
        incr over_target [expr {$load > $output_load_target}]
    }
    puts [format "SRAM %-4s A_DOUT load  worst %5.1f fF at %s, %d over 64 fF, %d over %.0f fF" \
        $scene [expr {$worst_load * 1e15}] $worst_output $over_limit $over_target [expr {$output_load_target * 1e15}]]
    if {$scene eq "slow"} {
        result [expr {$over_target == 0}] "A_DOUT load" \
            [format "%d of %d pins over %.0f fF at slow, worst %.1f fF" $over_target [llength $outputs] \
                [expr {$output_load_target * 1e15}] [expr {$worst_load * 1e15}]]
    }

    set worst_slew 0.0
    set over_limit 0
    set over_target 0
    foreach entry $inputs {
        set iterm [lindex $entry 0]
        set value [slew [sta_pin $iterm] $scene]
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_input [pin_name $iterm]
        }
        incr over_limit  [expr {$value > 0.5952}]
        incr over_target [expr {$value > $input_slew_target}]
    }
    puts [format "SRAM %-4s input slew   worst %.3f ns at %s, %d over 0.595 ns, %d over %.2f ns" \
        $scene $worst_slew $worst_input $over_limit $over_target $input_slew_target]
    if {$scene eq "slow"} {
        result [expr {$over_target == 0}] "input slew" \
            [format "%d of %d pins over %.2f ns at slow, worst %.3f ns" $over_target [llength $inputs] \
                $input_slew_target $worst_slew]
    }

    dict for {kind misses} [other_misses $scene] {
        if {[llength $misses] == 0} {
            puts [format "SRAM %-4s other %-11s none" $scene $kind]
        } else {
            lassign [lindex [lsort -real -index 0 $misses] 0] slack pin value limit
            puts [format "SRAM %-4s other %-11s %d, worst %s %s (limit %s)" \
                $scene $kind [llength $misses] $pin $value $limit]
        }
    }

    puts [format "SRAM %-4s setup %.3f ns, hold %.3f ns" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}

# -----------------------------------------------------------------------------
# Drivers and diodes beside the pins
# -----------------------------------------------------------------------------

# The self-test moves the first input's driver 200 um away from its pin.
# The flow places the pin drivers FIRM, which forbids a move (ODB-0359), so
# the driver is released first; the database is not written.
if {[info exists ::env(SCE_SRAM_CHECK_MOVE)]} {
    set driver [[lindex $inputs 0 1] getInst]
    lassign [$driver getLocation] x y
    $driver setPlacementStatus PLACED
    $driver setLocation [expr {$x + round(200 * $dbu)}] $y
    puts "SRAM check self-test: [$driver getName] moved by 200 um"
}

set far 0
set shared 0
foreach iterm $outputs {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        incr shared
    } elseif {[distance [location [lindex $loads 0]] [location $iterm]] > $reach * $dbu} {
        incr far
    }
}
result [expr {$far + $shared == 0}] "A_DOUT cell" \
    [format "%d pins, %d with more than one load, %d with the load beyond %.0f um" \
        [llength $outputs] $shared $far $reach]

set far 0
set bare 0
set farthest 0
foreach entry $inputs {
    lassign $entry iterm driver
    set gap [distance [location $driver] [location $iterm]]
    if {$gap > $reach * $dbu} {
        incr far
    }
    if {$gap > $farthest} {
        set farthest $gap
        set farthest_pin [pin_name $iterm]
    }
    set diode 0
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"
            && [distance [location $other] [location $iterm]] <= $reach * $dbu} {
            set diode 1
        }
    }
    incr bare [expr {!$diode}]
}
result [expr {$far == 0}] "input driver" [format "%d pins, %d with the driver beyond %.0f um, farthest %.1f um at %s" \
    [llength $inputs] $far $reach [expr {$farthest / double($dbu)}] $farthest_pin]
result [expr {$bare == 0}] "input diode" "[llength $inputs] pins, $bare without a diode within $reach um"

if {$failures > 0} {
    error "sram_check: $failures checks failed"
}
