# =============================================================================
# sram_pins.tcl    Buffers and antenna diodes beside the SRAM pins
# =============================================================================

# Each used A_DOUT pin drives one buffer, and each functional SRAM input is
# driven by a buffer. Every SRAM input also gets an antenna diode, since the
# SRAM abstract carries no antenna model for the metal that the router draws
# into it. The cells are placed here, after the power grid and before any
# logic, in the rows just outside the SRAM halo on the pin edge, each at the
# free site nearest its pin, and they are fixed (FIRM): placement,
# legalization and repair work around them and never push them along the
# edge. The nets between the cells and the SRAM pins and the diodes are
# dont_touch. The buffers are not, since the resizer stops (RSZ-3006) when
# a net that it splits has a dont_touch load. A_DOUT gets the largest
# buffer, so that no repair can grow a fixed cell into its neighbour, and an
# input's buf_2 drives only its pin across the halo.

# The flow sources this file inside a procedure: the variables that the
# procedures below share are global
global rows halo band_rows

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(SCE_MACRO_HALO) * $dbu)}]

set output_buffer sg13g2_buf_16
set input_buffer  sg13g2_buf_2
set diode_master  [[ord::get_db] findMaster sg13g2_antennanp]

# Rows of each pin edge that take the cells, nearest first
set band_rows 8

# Inputs that a tie cell or the clock tree drives keep their driver
proc buffered_input {name} {
    return [expr {![string match A_BIST_* $name] && $name ni {A_CLK A_DLY}}]
}

# -----------------------------------------------------------------------------
# Free sites of the rows
# -----------------------------------------------------------------------------

# Each row is a string with one character per site: 0 free, 1 taken
set rows {}
foreach row [$block getRows] {
    set site  [$row getSite]
    set box   [$row getBBox]
    set count [$row getSiteCount]
    dict set rows [$row getName] [dict create \
        x [$box xMin] y [$box yMin] top [$box yMax] width [$site getWidth] \
        orient [$row getOrient] sites [string repeat 0 $count]]
}

proc take_sites {name first count} {
    global rows
    set sites [dict get $rows $name sites]
    set last  [expr {$first + $count - 1}]
    dict set rows $name sites [string replace $sites $first $last [string repeat 1 $count]]
}

# Cells already placed (taps) take their sites
set rows_at {}
dict for {name row} $rows {
    dict lappend rows_at [dict get $row y] $name
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach name [dict get $rows_at [$box yMin]] {
        set row [dict get $rows $name]
        set width [dict get $row width]
        set count [string length [dict get $row sites]]
        set first [expr {max(0, ([$box xMin] - [dict get $row x]) / $width)}]
        set last  [expr {min($count - 1, ([$box xMax] - [dict get $row x] - 1) / $width)}]
        if {$last >= $first} {
            take_sites $name $first [expr {$last - $first + 1}]
        }
    }
}

# Nearest free run of count sites to site goal in one row, or -1
proc nearest_free {name goal count} {
    global rows
    set sites [dict get $rows $name sites]
    set limit [expr {[string length $sites] - $count}]
    set free  [string repeat 0 $count]
    for {set step 0} {$step <= $limit} {incr step} {
        foreach first [list [expr {$goal - $step}] [expr {$goal + $step}]] {
            if {$first >= 0 && $first <= $limit
                && [string range $sites $first [expr {$first + $count - 1}]] eq $free} {
                return $first
            }
        }
        if {$goal - $step < 0 && $goal + $step > $limit} {
            break
        }
    }
    return -1
}

# Place inst at the free site nearest x (dbu) in the rows of the band
proc place_near {inst x band pin_y} {
    global rows
    set width_dbu [[$inst getMaster] getWidth]
    set best ""
    foreach name $band {
        set row   [dict get $rows $name]
        set width [dict get $row width]
        set count [expr {($width_dbu + $width - 1) / $width}]
        set goal  [expr {round(double($x - [dict get $row x]) / $width - $count / 2.0)}]
        set goal  [expr {max(0, min($goal, [string length [dict get $row sites]] - $count))}]
        set first [nearest_free $name $goal $count]
        if {$first < 0} {
            continue
        }
        set cx   [expr {[dict get $row x] + $first * $width}]
        set cy   [dict get $row y]
        set cost [expr {abs($cx + $width_dbu / 2 - $x) + abs($cy - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $name $first $count $cx $cy]
        }
    }
    if {$best eq ""} {
        error "sram_pins: no free site for [$inst getName] near x [expr {$x / 1000.0}]"
    }
    lassign $best cost name first count cx cy
    take_sites $name $first $count
    $inst setOrient [dict get $rows $name orient]
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    return $cost
}

# Rows of the pin edge of a macro, nearest first, outside its halo
proc edge_rows {box below} {
    global rows halo band_rows
    set found {}
    dict for {name row} $rows {
        if {[dict get $row x] >= [$box xMax] + $halo
            || [dict get $row x] + [string length [dict get $row sites]] * [dict get $row width] <= [$box xMin] - $halo} {
            continue
        }
        if {$below && [dict get $row top] <= [$box yMin] - $halo} {
            lappend found [list [expr {[$box yMin] - [dict get $row top]}] $name]
        } elseif {!$below && [dict get $row y] >= [$box yMax] + $halo} {
            lappend found [list [expr {[dict get $row y] - [$box yMax]}] $name]
        }
    }
    set band {}
    set distances {}
    foreach item [lsort -integer -index 0 $found] {
        lassign $item distance name
        if {[llength $distances] == $band_rows && $distance ni $distances} {
            break
        }
        if {$distance ni $distances} {
            lappend distances $distance
        }
        lappend band $name
    }
    return $band
}

# -----------------------------------------------------------------------------
# Cells at the pins
# -----------------------------------------------------------------------------

# The one other cell on the net of an SRAM pin: the buffer just inserted
proc pin_net_cell {net iterm} {
    set cells {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend cells [$other getInst]
        }
    }
    if {[llength $cells] != 1} {
        error "sram_pins: net [$net getName] has [llength $cells] cells beside the SRAM pin"
    }
    return [lindex $cells 0]
}

set buffers  0
set diodes   0
set pin_nets {}
set diode_cells {}
set worst    0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set name   [$inst getName]

    # Pins from west to east, so that neighbours take neighbouring sites
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $iterm]
    }
    set bands [dict create]
    foreach item [lsort -integer -index 0 $pins] {
        lassign $item x y iterm
        set below [expr {$y < $middle}]
        if {![dict exists $bands $below]} {
            dict set bands $below [edge_rows $box $below]
        }
        set band [dict get $bands $below]
        set pin_name [[$iterm getMTerm] getName]
        set pin [get_pins "$name/$pin_name"]
        set net [$iterm getNet]

        # Read data: one buffer beside the pin drives every load
        if {[$iterm isOutputSignal]} {
            set loads {}
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            insert_buffer -buffer_cell $output_buffer -load_pins $loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name sram_dout_buf -net_name sram_dout
            set cell [pin_net_cell [$iterm getNet] $iterm]
            set worst [expr {max($worst, [place_near $cell $x $band $y])}]
            lappend pin_nets [$iterm getNet]
            incr buffers
            continue
        }

        if {[buffered_input $pin_name] && [$net getSigType] eq "SIGNAL"} {
            insert_buffer -buffer_cell $input_buffer -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name sram_din_buf -net_name sram_din
            set cell [pin_net_cell [$iterm getNet] $iterm]
            set worst [expr {max($worst, [place_near $cell $x $band $y])}]
            set net [$iterm getNet]
            lappend pin_nets $net
            incr buffers
        }

        # The clock pin's diode joins the pin's own clock net once the tree
        # is built (sram_clock.tcl), or the tree builder takes it for a sink
        if {$pin_name eq "A_CLK"} {
            set diode [odb::dbInst_create $block $diode_master "${name}_clock_diode"]
        } else {
            set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
            [$diode findITerm A] connect $net
        }
        set worst [expr {max($worst, [place_near $diode $x $band $y])}]
        lappend diode_cells $diode
        incr diodes
    }
}

global_connect
foreach net $pin_nets {
    $net setDoNotTouch 1
}
foreach cell $diode_cells {
    $cell setDoNotTouch 1
}
puts [format "SRAM pins: %d buffers and %d antenna diodes fixed beside the SRAM pins, farthest %.1f um (x plus y from the pin)" \
    $buffers $diodes [expr {$worst / double($dbu)}]]
