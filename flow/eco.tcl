# =============================================================================
# eco.tcl    Timing and electrical repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layer_parasitics.tcl]
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] eco_names.tcl]

set round $::env(SCE_ECO_ROUND)
# The slow-driver sizing runs in the first two rounds (flow/flow.mk)
set ::sizing $::env(SCE_ECO_SLOW_DRIVERS)
if {$::sizing ni {0 1}} {
    error "eco: SCE_ECO_SLOW_DRIVERS must be 0 or 1, not $::sizing"
}
# The last round puts delay cells in front of the hold misses that the
# extraction shows, and repairs nothing else (flow/flow.mk)
set ::hold_cells $::env(SCE_ECO_HOLD_CELLS)
if {$::hold_cells ni {0 1}} {
    error "eco: SCE_ECO_HOLD_CELLS must be 0 or 1, not $::hold_cells"
}
set ::hold_limit $::env(SCE_ECO_HOLD_LIMIT)
if {![string is double -strict $::hold_limit] || $::hold_limit < 0 || $::hold_limit > 0.1} {
    error "eco: SCE_ECO_HOLD_LIMIT must be a slack from 0 to 0.1 ns, not $::hold_limit"
}

# -----------------------------------------------------------------------------
# Procedures of a repair round
# -----------------------------------------------------------------------------

# Parasitics from eco_extract.tcl, whose scale must show in the files, or
# the repair would time nominal wires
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

proc read_corners {stem} {
    set ratio [expr {[total_capacitance $stem\_slow.spef] / [total_capacitance $stem\_fast.spef]}]
    puts [format "ECO slow to fast capacitance ratio %.3f" $ratio]
    if {$ratio < 1.2 || $ratio > 1.35} {
        error "eco: the corner scale did not reach the parasitics"
    }
    foreach corner {slow typ fast} {
        read_spef -corner $corner $stem\_$corner.spef
    }
}

proc report_state {label} {
    puts [format "ECO %-12s setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Slew and capacitance misses, and nets over the fanout limit of 8. The
# fanout count of OpenSTA crashes with three corners loaded (signal 11 in
# CheckFanouts), so the loads of each net are counted here, diodes included.
proc fanout_violations {} {
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        if {$loads > 8} {
            puts "ECO fanout [$net getName]: $loads loads"
            incr over
        }
    }
    return $over
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [fanout_violations]}]
}

# Each net's pins, to find the nets whose connections a repair changed
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc is_filler {inst} {
    return [string match sg13g2_fill* [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Clock leaves that reach far-away registers
# -----------------------------------------------------------------------------

# A leaf buffer of the clk_host register tree drives two synchronizer flops of
# the output FIFO about 1 mm away, which gives their clock pins 194 ps of
# slew at typical (limit 150). Far sinks over the slew limit get a buffer of
# their own beside them, and both nets are routed again.
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typ $pin
    set report [sta::redirect_string_end]
    set worst 0.0
    foreach {edge range} [lrange [split [string trim $report]] 1 end] {
        foreach value [split $range :] {
            if {[string is double -strict $value] && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc split_far_clock_sinks {block reach limit} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) < $reach * $dbu} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            if {[typical_slew $pin] > $limit} {
                lappend slow [list $pin $x $y $iterm]
            }
        }
        if {[llength $slow] == 0} {
            continue
        }
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach sink $slow {
            lassign $sink pin x y iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins $pin
        }
        set location [list [expr {$sx / [llength $slow] / $dbu}] [expr {$sy / [llength $slow] / $dbu}]]
        # insert_buffer puts the new net and buffer in the loads' module and
        # adds that module's path to the name. A net of another module (the
        # delay nets of the balancing step, in run r12) then gave names with
        # two paths, which the views' extraction could not map back (12
        # drivers without parasitics), so only the last part of the name is
        # given.
        set name "[lindex [split [$net getName] /] end]_far"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
            -buffer_name ${name}_buf -net_name $name
        # insert_buffer appends a number to the names it is given
        set branch [$iterm getNet]
        $branch setSigType CLOCK
        puts "ECO clock net [$net getName]: [llength $slow] sinks over $limit ns at typical moved to [$branch getName] at $location"
        incr split
    }
    return $split
}

# -----------------------------------------------------------------------------
# Slow drivers on paths near failing
# -----------------------------------------------------------------------------

# Fill that neither extraction sees adds capacitance to every net, and a
# driver that slews slowly turns each fF into delay. On the r07 database the
# worst path with grounded fill (u_window_state pick_entry[13], -0.228 ns
# against +0.041 ns without fill) ran through fanout buffers of 0.45 to 0.71
# ns of slew at slow, and lost 15 to 39 ps on each such net. Drivers on paths
# within the fill keepout's reach (0.6 ns) whose output slews more than
# 0.35 ns at slow take the next larger size of their cell: buffers and
# inverters go to size 4, 8 or 16, other cells to twice their size where
# the library has it. Trial on the r07 database with its own parasitics
# (516 cells): +0.041 -> +0.094 ns without fill, -0.228 -> +0.061 ns with
# grounded fill. The repair that follows mends what the larger input pins
# cost upstream. Cells that are not PLACED (the SRAM pin cells are FIRM)
# and dont_touch cells keep their size.
proc slow_drivers {block slack_limit slew_limit} {
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $slack_limit} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $slew_limit} {
                continue
            }
            set larger [larger_master [[$inst getMaster] getName]]
            if {$larger ne "NULL"} {
                lappend drivers [list $inst $larger]
            }
        }
    }
    return $drivers
}

proc larger_master {name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base size]} {
        return NULL
    }
    if {$base in {sg13g2_buf sg13g2_inv}} {
        set sizes {4 8 16}
    } else {
        set sizes [list [expr {2 * $size}]]
    }
    foreach larger $sizes {
        if {$larger > $size} {
            return [[ord::get_db] findMaster ${base}_$larger]
        }
    }
    return NULL
}

proc strengthen_slow_drivers {drivers} {
    set sizes [dict create]
    foreach driver $drivers {
        lassign $driver inst master
        dict incr sizes "[[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
    }
    dict for {change count} $sizes {
        puts [format "ECO slow driver %-40s %5d" $change $count]
    }
    puts "ECO slow drivers made larger: [llength $drivers]"
}

# Drivers of the same kind that have no larger size (a22oi_1, a221oi_1 and
# o21ai_1 come in one size only) get a buffer beside their output instead,
# where it helps. On run r09 the last miss with grounded fill (gen_lane[0]
# sin_x_part[64], -0.057 ns) ended in an a22oi_1 that drove 56 fF at 0.78 ns
# of slew into a buf_8 292 um away, and the repair's own rebuffering failed
# there (RSZ-0075). Trial e02 on the r09 database: a buf_4 beside it took the
# path to +0.48 ns (placement estimate of the two nets). Only drivers that
# slew over 0.6 ns are tried, and a buffer stays only where the worst slack
# through the driver improves by 20 ps or more; otherwise the driver is
# joined to its net again and the buffer removed.
proc unsized_slow_drivers {block slack_limit slew_limit} {
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
                continue
            }
            if {[larger_master [[$inst getMaster] getName]] ne "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $slack_limit} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $slew_limit} {
                continue
            }
            lappend drivers [list $iterm $pin $slack]
        }
    }
    return $drivers
}

proc buffer_slow_drivers {block drivers gain} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set kept 0
    set undone 0
    set refused 0
    foreach driver $drivers {
        lassign $driver iterm pin before
        set net [$iterm getNet]
        set name [$net getName]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$net isDoNotTouch]} {
            puts "ECO slow driver [[$iterm getInst] getName]: net $name is dont_touch, not buffered"
            incr refused
            continue
        }
        if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location \
                        -buffer_name eco_slow_buf -net_name eco_slow_net} message]} {
            puts "ECO slow driver [[$iterm getInst] getName]: insert_buffer refused: $message"
            incr refused
            continue
        }
        # The driver now drives the new net alone with the buffer's input
        set inner [$iterm getNet]
        set buffer ""
        foreach other [$inner getITerms] {
            if {$other ne $iterm} {
                set buffer [$other getInst]
            }
        }
        if {$buffer eq "" || [$inner getName] eq $name} {
            error "eco: insert_buffer left [$iterm getInst] on its net $name"
        }
        set after [get_property $pin slack_max]
        if {[string is double -strict $after] && $after >= $before + $gain} {
            puts [format "ECO slow driver buffered %-44s %s %.3f -> %.3f ns" \
                [[$iterm getInst] getName] [$buffer getName] $before $after]
            incr kept
            continue
        }
        # Undone: the driver goes back to its net, the buffer and its input
        # net go away
        $iterm disconnect
        odb::dbInst_destroy $buffer
        $iterm connect $net
        odb::dbNet_destroy $inner
        incr undone
    }
    puts "ECO slow drivers without a larger size: [llength $drivers] tried, $kept buffered, $undone undone, $refused refused"
}

# -----------------------------------------------------------------------------
# Delay cells in front of extracted hold misses
# -----------------------------------------------------------------------------

# Endpoints whose hold slack on the extracted wires, at any corner, lies
# under the limit, worst first, as {pin slack} of the endpoint
proc hold_endpoints {limit} {
    set found {}
    foreach end [find_timing_paths -path_delay min -slack_max $limit -endpoint_path_count 1 \
                     -group_path_count 100000 -sort_by_slack] {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "eco: no hold slack on [get_full_name $pin]"
        }
        lappend found [list [get_full_name $pin] $slack]
    }
    return $found
}

# The input that the delay cell goes in front of: the endpoint itself, or
# for an SRAM pin the input of its pin cell, which stays the one cell on the
# pin's net (flow/sram_pins.tcl)
proc hold_cell_load {name} {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: endpoint $name is no cell pin"
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
    }
    set driver [net_driver [$iterm getNet]]
    set cell [$driver getInst]
    if {![is_pin_cell $cell]} {
        error "eco: SRAM pin $name is driven by [$cell getName], not by its pin cell"
    }
    return [$cell findITerm A]
}

# Each endpoint gets the first cell of the list that brings its hold slack
# to the limit and keeps 0.1 ns of setup slack on the estimate, as the setup
# repair does; otherwise it is left as it was and named in the log
proc insert_hold_cells {endpoints limit} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set mended 0
    set left 0
    set index 0
    foreach endpoint $endpoints {
        lassign $endpoint name extracted
        set pin [get_pins $name]
        set load [hold_cell_load $name]
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set net [$load getNet]
        if {[$net isDoNotTouch]} {
            error "eco: net [$net getName] in front of $name is dont_touch"
        }
        lassign [$load getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set before_min [get_property $pin slack_min]
        set before_max [get_property $pin slack_max]
        set kept ""
        foreach master {sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
            incr index
            set buffer_name eco_hold_cell_$index
            insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
                -load_pins [get_pins $load_name] -location $location \
                -buffer_name $buffer_name -net_name eco_hold_net_$index
            # insert_buffer may add a number to the names that it is given
            set inner [$load getNet]
            if {[$inner getName] eq [$net getName]} {
                error "eco: insert_buffer put no $master in front of $load_name"
            }
            set buffer [[net_driver $inner] getInst]
            if {[[$buffer getMaster] getName] ne $master} {
                error "eco: $load_name is driven by [$buffer getName], not by the new $master"
            }
            set after_min [get_property $pin slack_min]
            set after_max [get_property $pin slack_max]
            puts [format "ECO hold cell %-60s %-22s hold %.3f (extracted %.3f) -> %.3f ns, setup %.3f -> %.3f ns" \
                $name $master $before_min $extracted $after_min $before_max $after_max]
            if {$after_min >= $limit && $after_max >= 0.1} {
                set kept $master
                break
            }
            # Undone: the load goes back to its net, the cell and the new net go
            $load disconnect
            odb::dbInst_destroy $buffer
            $load connect $net
            odb::dbNet_destroy $inner
        }
        if {$kept eq ""} {
            puts "ECO hold cell $name: no cell mends it, left as it was"
            incr left
        } else {
            incr mended
        }
    }
    puts "ECO hold cells: [llength $endpoints] endpoints under $limit ns on the extraction, $mended mended, $left left"
}

# -----------------------------------------------------------------------------
# Repair round
# -----------------------------------------------------------------------------

# The repairs of every round but the hold-cell round
proc generic_repair {block round} {
    if {$round == 1} {
        split_far_clock_sinks $block 300 0.140
    }

    # The setup margin of 0.1 ns holds the fill's coupling that neither
    # extraction sees: with the fill keepout of the fill stage, grounded fill
    # still took up to 0.087 ns from a path at slow (gen_lane[0]
    # sin_x_part[64], r06b database, make fill-timing)
    repair_design -slew_margin 20 -cap_margin 20
    if {$::sizing} {
        strengthen_slow_drivers [slow_drivers $block 0.6 0.35]
        buffer_slow_drivers $block [unsized_slow_drivers $block 0.6 0.6] 0.02
    }
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
    with_sram_pin_nets_released {
        repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
    }
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only their nets lose their wires; the incremental route of run r02e
# legalized every cell and stopped at 1.1 million markers.
proc repair_round {block round {hold_misses {}}} {
    set places     [cell_places $block]
    set signatures [net_signatures $block]

    remove_fillers
    global_route -start_incremental

    # Nets that the repair adds or changes have no extraction. With placement
    # estimates underneath the extracted parasitics, the repair sizes them
    # with their wires (fitted layer RC) instead of none (EST-0027): in run
    # r06 a fanout buffer sized without wires drove 460 fF for its limit of
    # 300. Estimated before the incremental route began, repair_design
    # stopped with EST-0104 in a round that called no insert_buffer first.
    estimate_parasitics -placement
    read_corners $::env(RESULTS_DIR)/$::env(SCE_ECO_SPEF)

    if {$::hold_cells} {
        insert_hold_cells $hold_misses $::hold_limit
    } else {
        generic_repair $block $round
    }
    report_state "repaired $round"

    # An SRAM pin cell (FIRM) that the hold repair sizes up grows in place
    # and cannot move, so the neighbours that it now overlaps stay free for
    # the legalizer. In r14's third round sram_dout_buf4301 grew from buf_1
    # to buf_2 over a locked buf_8, and the placement check stopped the run.
    set grown {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $places $name]
            && [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
            set box [$inst getBBox]
            lappend grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set locked 0
    set freed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]
            && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            set overlap 0
            if {[llength $grown] > 0} {
                set box [$inst getBBox]
                foreach area $grown {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        set overlap 1
                        break
                    }
                }
            }
            if {$overlap} {
                incr freed
                continue
            }
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "ECO round $round: [llength $grown] SRAM pin cells sized up in place, $freed neighbours left free"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Nets of new, moved or resized cells, and nets whose pins changed
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]
            && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_signatures $block] {
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO round $round: [dict size $touched] nets routed again, $locked cells locked, $destroyed wires removed"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_$round.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
        error "eco: round $round left unrouted nets"
    }
}

# -----------------------------------------------------------------------------
# One round on the extracted routed database
# -----------------------------------------------------------------------------

read_corners $::env(RESULTS_DIR)/$::env(SCE_ECO_SPEF)
report_state "extracted $round"
set violations [electrical_violations]
puts "ECO extracted $round: $violations slew, capacitance and fanout violations"
report_check_types -max_slew -max_capacitance -violators -digits 3

set hold_misses {}
if {$::hold_cells} {
    set hold_misses [hold_endpoints $::hold_limit]
    puts "ECO extracted $round: [llength $hold_misses] endpoints with hold slack under $::hold_limit ns"
    foreach miss $hold_misses {
        puts [format "ECO extracted %s: hold %.4f ns at %s" $round [lindex $miss 1] [lindex $miss 0]]
    }
}

set slow 0
if {$::sizing} {
    set slow [llength [slow_drivers $block 0.6 0.35]]
    puts "ECO extracted $round: $slow slow drivers on paths within 0.6 ns of failing"
} else {
    puts "ECO extracted $round: no slow-driver sizing in this round"
}
if {$::hold_cells} {
    # Setup and electrical misses are left to the earlier rounds; the log
    # above names them, and sign-off judges them
    if {[llength $hold_misses] == 0} {
        puts "ECO round $round: nothing to repair"
    } else {
        repair_round $block $round $hold_misses
    }
} elseif {$violations == 0 && $slow == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts "ECO round $round: nothing to repair"
} else {
    repair_round $block $round
}

orfs_write_db $::env(RESULTS_DIR)/$::env(SCE_ECO_OUTPUT)
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(SCE_ECO_OUTPUT)].sdc
