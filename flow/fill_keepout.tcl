# =============================================================================
# fill_keepout.tcl    Fill cleared beside the wires of critical paths
# =============================================================================

# Sourced by fill.tcl after density_fill. The flow's extraction skips fill,
# so the repair never saw its coupling. Fill closer than the space to a wire of
# a net on a setup path under the margin at slow is removed, on the wire's own
# layer and, if asked for, on the routing layers above and below it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Nets under the margin
# -----------------------------------------------------------------------------

# SCE_KEEPOUT_SPEF is the slow extraction (times 1.12) of the database before
# fill, which has the same wires
if {![info exists ::env(SCE_KEEPOUT_SPEF)] || ![file exists $::env(SCE_KEEPOUT_SPEF)]} {
    error "fill_keepout: SCE_KEEPOUT_SPEF names no SPEF file"
}
read_spef -corner slow $::env(SCE_KEEPOUT_SPEF)
set_propagated_clock [all_clocks]

# Nets are chosen by the worst setup slack at their driver, that is of every
# path through them, and not by enumerating paths. With ten paths to each
# endpoint (the first keepout), a path from gen_lane[0] sine[4] through three
# long buffered nets (driver slack 0.16 ns) still lost 0.14 ns to the fill on
# the r06b database, which its nets' keepout should have prevented.
# Grounded fill took up to 0.43 ns from a path whose nets kept their fill
# (gen_lane[0] sum_sur[33], +0.452 ns without fill, r06b) and up to 0.31 ns
# with the same-layer keepout (r06), so nets on paths within 0.6 ns of failing
# are cleared.
set keepout_margin 0.6
if {[info exists ::env(SCE_KEEPOUT_MARGIN)]} {
    set keepout_margin $::env(SCE_KEEPOUT_MARGIN)
}

# Clock nets are left alone (their database type is CLOCK). Grounded fill
# delayed the launch and capture clocks of the worst r05 path alike (0.11 and
# 0.12 ns), and its data path by 0.16 ns. Each net keeps the slack at its
# driver, which decides whether fill on the layers above and below is
# cleared too (below).
set critical [dict create]
set net_slack [dict create]
# Ports are left out: each input drives only its port buffer beside the pin
set drivers [get_pins -hierarchical -filter "direction == output" *]
if {[llength $drivers] == 0} {
    error "fill_keepout: no driver pins found"
}
set timed 0
foreach pin $drivers {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    incr timed
    if {$slack >= $keepout_margin} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set net [sta::sta_to_db_net $net]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set name [$net getName]
        dict set critical $name $net
        if {![dict exists $net_slack $name] || $slack < [dict get $net_slack $name]} {
            dict set net_slack $name $slack
        }
    }
}
if {$timed == 0} {
    error "fill_keepout: no driver pin has a setup slack"
}
puts [format "Fill keepout: %d of %d driver pins timed, %d signal nets under %.3f ns at slow" \
    $timed [llength $drivers] [dict size $critical] $keepout_margin]

# -----------------------------------------------------------------------------
# Wires of those nets, widened by the space
# -----------------------------------------------------------------------------

# Lateral coupling to a fill shape falls off with its distance to the wire,
# and a second wire or fill shape in between screens it. The fill rules hold
# fill 0.45 to 0.5 um off the wires of Metal2 and Metal3 and 1 um off those
# of Metal1, Metal4 and Metal5, with 1 um shapes at 0.5 um from each other.
# A shape that comes closer than the space is removed, so 1.5 um clears the
# first row of fill beside a wire on every metal and leaves the rest. At 1 um
# the first rows of Metal1, Metal4 and Metal5 stay in place.
set keepout_space 1.5
if {[info exists ::env(SCE_KEEPOUT_SPACE)]} {
    set keepout_space $::env(SCE_KEEPOUT_SPACE)
}
set bloat [expr {round($keepout_space * $dbu)}]

# With SCE_KEEPOUT_ADJACENT=1, fill on the routing layers just above and
# below each wire is cleared within the same space too, for the nets whose
# driver slack is under SCE_KEEPOUT_ADJACENT_MARGIN (default: the whole
# keepout margin). On run r05 this took the fill's cost on the worst path
# from 0.106 to 0.034 ns, but at a 0.4 ns margin it removed 3.6 times the
# fill, 1.7% of the die on Metal4. The same-layer keepout alone left a cost
# of up to 0.31 ns (r06), so only the nets closest to failing get it.
set keepout_adjacent 0
if {[info exists ::env(SCE_KEEPOUT_ADJACENT)]} {
    set keepout_adjacent $::env(SCE_KEEPOUT_ADJACENT)
}
set adjacent_margin $keepout_margin
if {[info exists ::env(SCE_KEEPOUT_ADJACENT_MARGIN)]} {
    set adjacent_margin $::env(SCE_KEEPOUT_ADJACENT_MARGIN)
}
set adjacent_nets 0
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}

# Boxes are filed in square bins by layer, so that each fill shape is
# compared with the wires near it only
set bin [expr {20 * $dbu}]
set boxes [dict create]
set iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
dict for {name net} $critical {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set reach 0
    if {$keepout_adjacent && [dict get $net_slack $name] < $adjacent_margin} {
        set reach 1
        incr adjacent_nets
    }
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        while {[$iterator getNextShape $wire_shape]} {
            set shape [odb::dbWirePathShape_shape_get $wire_shape]
            if {[$shape isVia]} {
                continue
            }
            set level [lsearch $routing_layers [[$shape getTechLayer] getName]]
            set layers [lrange $routing_layers \
                [expr {max(0, $level - $reach)}] [expr {$level + $reach}]]
            set box [list [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
                          [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}]]
            lassign $box x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    foreach layer $layers {
                        dict lappend boxes "$layer $bx $by" $box
                    }
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Fill removal
# -----------------------------------------------------------------------------

set removed [dict create]
set removed_area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set hit 0
    for {set bx [expr {$fx0 / $bin}]} {!$hit && $bx <= $fx1 / $bin} {incr bx} {
        for {set by [expr {$fy0 / $bin}]} {!$hit && $by <= $fy1 / $bin} {incr by} {
            if {![dict exists $boxes "$layer $bx $by"]} {
                continue
            }
            foreach box [dict get $boxes "$layer $bx $by"] {
                lassign $box x0 y0 x1 y1
                if {$fx0 < $x1 && $fx1 > $x0 && $fy0 < $y1 && $fy1 > $y0} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict incr removed $layer
        if {![dict exists $removed_area $layer]} {
            dict set removed_area $layer 0.0
        }
        dict set removed_area $layer [expr {[dict get $removed_area $layer] + double($fx1 - $fx0) * ($fy1 - $fy0) / $dbu / $dbu}]
        odb::dbFill_destroy $fill
    }
}

# Removed shapes and their share of the die area, by layer
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set total 0
dict for {layer count} $removed {
    puts [format "Fill keepout %-10s %7d shapes removed, %9.1f um2, %.3f%% of the die" \
        $layer $count [dict get $removed_area $layer] [expr {100.0 * [dict get $removed_area $layer] / $die_area}]]
    incr total $count
}
puts [format "Fill keepout: %d shapes removed within %.2f um of %d nets, same layer; adjacent layers too for %d nets under %.3f ns" \
    $total $keepout_space [dict size $critical] $adjacent_nets $adjacent_margin]
