# =============================================================================
# clock_slew.tcl    Tree buffers stepped up where the balancing left slow slews
# =============================================================================

# The sizing (clock_sizing.tcl) runs before the balancing step, which then
# moves sinks between the tree's nets (1,640 moves in run r12), and the
# far-sink splits add loads too. In r12 a delay buffer that the sizing had
# made a buf_2 ended up driving six registers and two buffers, and 75
# register clock pins slewed over sign-off's 150 ps at typical (worst 301
# ps). After those steps, every tree buffer whose loads slew over the target
# at slow steps up one size a round, with the parasitics estimated again
# each round, until no buffer does. Buffers only grow here.
proc raise_slow_clock_buffers {} {
    set block  [ord::get_db_block]
    set target $::env(SCE_CLOCK_SLEW_TARGET)
    set sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

    # Tree buffers of both clocks, through the clock gates
    set members {}
    set seen [dict create]
    foreach clock {clk_pix clk_host} {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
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
                if {[string match sg13g2_buf* $master]} {
                    lappend members $inst
                }
                lappend queue [$output getNet]
            }
        }
    }

    set total 0
    set round 0
    while 1 {
        estimate_parasitics -placement
        incr round
        set raised 0
        foreach inst $members {
            set step [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$step < 0 || $step == [llength $sizes] - 1} {
                continue
            }
            set worst 0.0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {$worst > $target} {
                replace_cell [$inst getName] [lindex $sizes [expr {$step + 1}]]
                incr raised
            }
        }
        puts "Clock slew round $round: $raised buffers stepped up"
        incr total $raised
        if {$raised == 0} {
            break
        }
    }
    puts "Clock slew: $total steps over [llength $members] tree buffers, target $target ns at slow"
}

raise_slow_clock_buffers
