# =============================================================================
# tie_share.tcl    Tie cells shared by up to eight pins
# =============================================================================

# The floorplan step gives every tied pin a tie cell of its own: 1,547
# sg13g2_tiehi (the reset pins of registers without a reset) and 1,173
# sg13g2_tielo in release 1.1, 19,700 um2. Pins are grouped by their
# instance names, so that a group lies in one unit, eight to a group within
# the Liberty fanout limit, and each group keeps one cell. Placement then
# puts that cell among its loads. The edits go through the timer's network
# commands, since cells deleted in the database alone crash write_sdc.
proc drives_block {net} {
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc share_ties {master_name limit} {
    set block [ord::get_db_block]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            # Ties that drive a port (scan_out before stitching) stay, and
            # so do those of SRAM pins: grouped with pins elsewhere by name,
            # a tie drove A_DLY or A_BIST_* across the die, at 1.0 to 2.5 ns
            # of slew in run r12, which no repair mends on a constant net
            if {[llength [[$iterm getNet] getBTerms]] || [drives_block [$iterm getNet]]} {
                continue
            }
            lappend ties [$inst getName]
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" [[$iterm getNet] getName]]
                }
            }
        }
    }
    set loads [lsort -dictionary -index 0 $loads]

    set groups 0
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
        set group [lrange $loads $first [expr {$first + $limit - 1}]]
        set keeper [get_nets -quiet [lindex [lindex $group 0] 1]]
        foreach entry [lrange $group 1 end] {
            lassign $entry pin net
            if {$net ne [get_full_name $keeper]} {
                disconnect_pin [get_nets $net] [get_pins $pin]
                connect_pin $keeper [get_pins $pin]
            }
        }
        incr groups
    }

    set removed 0
    foreach name $ties {
        set inst [$block findInst $name]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]] > 0} {
            continue
        }
        set net [$output getName]
        delete_instance [get_cells $name]
        delete_net [get_nets $net]
        incr removed
    }
    puts "Tie cells $master_name: [llength $loads] pins on $groups cells, $removed removed"
}

share_ties sg13g2_tiehi 8
share_ties sg13g2_tielo 8
