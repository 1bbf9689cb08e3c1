# =============================================================================
# clock_sizing.tcl    Clock tree buffers sized to their loads
# =============================================================================

# The tree builder takes sg13g2_buf_16 for every level, its delay chains
# included, and a buf_16 that toggles every cycle takes about 22 uW at
# typical. Each tree buffer is given the smallest drive that keeps the slew
# at its loads, and at theirs, within the target at the slow corner and
# lengthens its stage (its input pin to its loads) by no more than the delay
# bound, so that the balance that the builder struck stays. A resized cell
# loses the parasitics of its nets until they are estimated again, so the
# whole tree is judged after each new estimate: every buffer starts at the
# smallest size and steps up while it misses. The trunks keep their buf_16.

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Pins whose slew a buffer sets: its loads, and the loads of the buffers and
# gates among them
proc watched_pins {inst} {
    set pins {}
    foreach iterm [input_loads [[$inst findITerm X] getNet]] {
        lappend pins [sta_pin $iterm]
        set load [$iterm getInst]
        foreach name {X GCLK} {
            set output [$load findITerm $name]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                foreach next [input_loads [$output getNet]] {
                    lappend pins [sta_pin $next]
                }
            }
        }
    }
    return $pins
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Delay from a buffer's input pin to each watched pin
proc stage_delays {inst pins} {
    set start [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
    return [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $start}}]
}

proc longest_growth {inst pins before} {
    set growth 0.0
    foreach delay [stage_delays $inst $pins] original $before {
        set growth [expr {max($growth, $delay - $original)}]
    }
    return $growth
}

# Hook scripts are sourced inside a proc, and later hooks share its
# variables, so the sizing keeps its own in a proc of its own
proc size_clock_buffers {} {
    set block  [ord::get_db_block]
    set target $::env(SCE_CLOCK_SLEW_TARGET)
    set bound  $::env(SCE_CLOCK_DELAY_BOUND)
    set sizes  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

    # Tree buffers by depth
    set levels [dict create]
    set seen [dict create]
    foreach clock {clk_pix clk_host} {
        set queue [list [list [[$block findBTerm $clock] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net level
            foreach iterm [input_loads $net] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf* $master]} {
                    set output [$inst findITerm X]
                } elseif {[string match sg13g2_*lgcp* $master]} {
                    set output [$inst findITerm GCLK]
                } else {
                    continue
                }
                if {[$output getNet] eq "NULL" || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[lsearch -exact $sizes $master] > 0 && ![string match *_trunk_* [$inst getName]]} {
                    dict lappend levels $level $inst
                }
                lappend queue [list [$output getNet] [expr {$level + 1}]]
            }
        }
    }

    # Whole tree from the smallest size up
    set members {}
    dict for {level insts} $levels {
        foreach inst $insts {
            set original [[$inst getMaster] getName]
            set pins [watched_pins $inst]
            set loads [lmap iterm [input_loads [[$inst findITerm X] getNet]] {sta_pin $iterm}]
            lappend members [list $inst $original [lsearch -exact $sizes $original] $pins $loads [stage_delays $inst $loads]]
        }
    }
    set steps [dict create]
    foreach member $members {
        lassign $member inst
        dict set steps [$inst getName] 0
        replace_cell [$inst getName] [lindex $sizes 0]
    }
    set rounds 0
    while 1 {
        estimate_parasitics -placement
        incr rounds
        set raised 0
        foreach member $members {
            lassign $member inst original top pins loads before
            set step [dict get $steps [$inst getName]]
            if {$step >= $top} {
                continue
            }
            if {[worst_slew $pins] > $target || [longest_growth $inst $loads $before] > $bound} {
                incr step
                dict set steps [$inst getName] $step
                replace_cell [$inst getName] [lindex $sizes $step]
                incr raised
            }
        }
        puts "Clock sizing round $rounds: $raised buffers stepped up"
        if {$raised == 0} {
            break
        }
    }
    set resized [dict create]
    set count 0
    foreach member $members {
        lassign $member inst original
        set chosen [[$inst getMaster] getName]
        if {$chosen ne $original} {
            dict incr resized "$original -> $chosen"
        }
        incr count
    }

    dict for {change number} $resized {
        puts "Clock buffers resized $change: $number"
    }
    puts "Clock buffers sized: $count, slew target $target ns, delay bound $bound ns"
}

size_clock_buffers
