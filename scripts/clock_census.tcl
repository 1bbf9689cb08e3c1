# =============================================================================
# clock_census.tcl    Every cell of the clock networks, one corner
# =============================================================================
#
# Walks each clock from its port through buffers, inverters and clock gates
# and writes one row for each cell of the network and one for each sink:
# level (cells from the port), gate above it, fanout, output net span,
# input slew and arrival (ns), and the cell's power at this corner. The power
# uses the workload's activity where CENSUS_VCD names it, else the clock
# activity that the tool propagates from the constraints, so two databases
# are compared with the same estimate.
#
# Inputs (environment): CENSUS_ODB, CENSUS_LIBS, CENSUS_SDC, CENSUS_OUT,
# PLATFORM_DIR; optional CENSUS_SPEF or CENSUS_RCX_RULES, CENSUS_VCD with
# CENSUS_VCD_SCOPE.

foreach name {CENSUS_ODB CENSUS_LIBS CENSUS_SDC CENSUS_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "CENSUS FAILED: $name is not set"
        exit 1
    }
}
foreach path [list $::env(CENSUS_ODB) $::env(CENSUS_SDC)] {
    if {![file exists $path]} {
        puts "CENSUS FAILED: $path is missing"
        exit 1
    }
}

foreach library $::env(CENSUS_LIBS) {
    read_liberty $library
}
read_db $::env(CENSUS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
    read_spef $::env(CENSUS_SPEF)
    puts "Parasitics: extracted, $::env(CENSUS_SPEF)"
} elseif {[info exists ::env(CENSUS_RCX_RULES)] && $::env(CENSUS_RCX_RULES) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CENSUS_RCX_RULES)
    puts "Parasitics: extracted with $::env(CENSUS_RCX_RULES)"
} else {
    # As the flow builds the tree: clock wires on Metal4 and Metal5
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    puts "Parasitics: placement estimate, clock wires on Metal4 and Metal5"
}

set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CENSUS_VCD)] && $::env(CENSUS_VCD) ne ""} {
    read_vcd -scope $::env(CENSUS_VCD_SCOPE) $::env(CENSUS_VCD)
    puts "Activity: $::env(CENSUS_VCD) (scope $::env(CENSUS_VCD_SCOPE))"
} else {
    puts "Activity: propagated from the constraints' clocks"
}

# -----------------------------------------------------------------------------
# Net, pin and power queries
# -----------------------------------------------------------------------------

# Half perimeter of a net's pins, since the Tcl interface gives a routed
# wire's length only as a pointer
proc wire_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set scene [sta::cmd_scene]
proc power_of {inst} {
    set sta_inst [get_cells [$inst getName]]
    return [sta::instance_power $sta_inst $::scene]
}

# Output pin of a network cell, by master kind
proc output_of {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# -----------------------------------------------------------------------------
# Walk
# -----------------------------------------------------------------------------

set out [open $::env(CENSUS_OUT) w]
puts $out [join {clock kind instance master level gate fanout span_um slew_ns arrival_ns internal_mw switching_mw leakage_mw total_mw} "\t"]

set seen [dict create]
foreach clock {clk_pix clk_host} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        puts "CENSUS FAILED: no port $clock"
        exit 1
    }
    # queue entries: net, level of its driver, gate above it
    set queue [list [list [$bterm getNet] 0 -]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gate
        foreach iterm [loads_of $net] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name   [$inst getName]
            if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
                set kind sram
            } elseif {[string match sg13g2_*lgcp* $master]} {
                set kind [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
            } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
                set kind buffer
            } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
                set kind [expr {[[$iterm getMTerm] getName] eq "CLK" ? "register" : "other"}]
            } else {
                set kind other
            }
            set power [power_of $inst]
            set pin   [pin_of $iterm]
            set slew  [get_property $pin slew_max]
            set arrival [get_property $pin arrival_max_rise]
            set fanout 0
            set wire 0.0
            if {$kind in {buffer gate}} {
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set onet [$output getNet]
                    set fanout [llength [loads_of $onet]]
                    set wire [wire_um $onet]
                    set next_gate [expr {$kind eq "gate" ? $name : $gate}]
                    lappend queue [list $onet [expr {$level + 1}] $next_gate]
                }
            }
            lassign $power internal switching leakage total
            puts $out [join [list $clock $kind $name $master [expr {$level + 1}] $gate $fanout \
                [format %.2f $wire] [format %.4f $slew] [format %.4f $arrival] \
                [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
                [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$total * 1e3}]]] "\t"]
        }
    }
}
close $out

# The whole design at this corner, for the groups that the rows leave out
set design [sta::design_power $scene]
puts [format "CENSUS design power %.4f mW" [expr {[lindex $design 3] * 1e3}]]
puts "CENSUS written: $::env(CENSUS_OUT)"
