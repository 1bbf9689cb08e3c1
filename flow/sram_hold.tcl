# =============================================================================
# sram_hold.tcl    Timing repair around the SRAM pin cells
# =============================================================================

# The nets between the SRAM pins and their pin cells (sram_pins.tcl) are
# dont_touch. The hold repair stops with RSZ-3009 (insert_buffer with no
# loads) when an SRAM pin is the endpoint to mend, since its load is then
# on a dont_touch net. The repair therefore runs with those nets released,
# and every buffer that it puts between a pin and its pin cell is moved to
# the far side of the pin cell afterwards, so that the pin cell stays the
# one cell on the pin's net. The nets are then dont_touch again.

proc sram_pin_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "sram_hold: net [$net getName] has no driver"
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffer_pin {inst name} {
    return [$inst findITerm $name]
}

proc is_pin_cell {inst} {
    return [string match *sram_d*_buf* [$inst getName]]
}

# Input pin: N0 -> cell -> Nb -> H(k) ... H(1) -> Np -> pin becomes
# N0 -> H(k) ... H(1) -> Nb -> cell -> Np -> pin, with the diodes on Np
proc rejoin_input {pin} {
    set pin_net [$pin getNet]
    set chain {}
    set driver [net_driver $pin_net]
    while {![is_pin_cell [$driver getInst]]} {
        set inst [$driver getInst]
        if {[llength [net_loads [$driver getNet]]] != 1} {
            error "sram_hold: [$inst getName] before [[$pin getInst] getName]/[[$pin getMTerm] getName] drives more than the pin"
        }
        lappend chain $inst
        set driver [net_driver [[buffer_pin $inst A] getNet]]
    }
    if {[llength $chain] == 0} {
        return 0
    }
    set cell  [$driver getInst]
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set cell_in  [buffer_pin $cell A]
    set cell_out [buffer_pin $cell X]
    set input_net  [$cell_in getNet]
    set middle_net [$cell_out getNet]
    foreach iterm [list $cell_in [buffer_pin $last A] [buffer_pin $first X] $cell_out] {
        $iterm disconnect
    }
    [buffer_pin $last A] connect $input_net
    [buffer_pin $first X] connect $middle_net
    $cell_in connect $middle_net
    $cell_out connect $pin_net
    foreach iterm [$middle_net getITerms] {
        set diode [$iterm getInst]
        if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
            $diode setDoNotTouch 0
            $iterm disconnect
            $iterm connect $pin_net
            $diode setDoNotTouch 1
        }
    }
    return [llength $chain]
}

# Output pin: pin -> Np -> H(1) ... H(k) -> Nb -> cell -> Nout becomes
# pin -> Np -> cell -> Nb -> H(1) ... H(k) -> Nout
proc rejoin_output {pin} {
    set pin_net [$pin getNet]
    set chain {}
    set loads [net_loads $pin_net]
    while {[llength $loads] == 1 && ![is_pin_cell [[lindex $loads 0] getInst]]} {
        set inst [[lindex $loads 0] getInst]
        lappend chain $inst
        set loads [net_loads [[buffer_pin $inst X] getNet]]
    }
    if {[llength $loads] != 1} {
        error "sram_hold: [[$pin getInst] getName]/[[$pin getMTerm] getName] reaches [llength $loads] loads before its pin cell"
    }
    if {[llength $chain] == 0} {
        return 0
    }
    set cell  [[lindex $loads 0] getInst]
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set cell_in  [buffer_pin $cell A]
    set cell_out [buffer_pin $cell X]
    set middle_net [$cell_in getNet]
    set output_net [$cell_out getNet]
    foreach iterm [list [buffer_pin $first A] $cell_in [buffer_pin $last X] $cell_out] {
        $iterm disconnect
    }
    $cell_in connect $pin_net
    $cell_out connect $middle_net
    [buffer_pin $first A] connect $middle_net
    [buffer_pin $last X] connect $output_net
    return [llength $chain]
}

# Runs script with the SRAM pin nets released, then restores them
proc with_sram_pin_nets_released {script} {
    set pins [sram_pin_iterms]
    foreach pin $pins {
        [$pin getNet] setDoNotTouch 0
    }
    uplevel 1 $script
    set moved 0
    foreach pin $pins {
        if {[$pin isOutputSignal]} {
            incr moved [rejoin_output $pin]
        } else {
            incr moved [rejoin_input $pin]
        }
        [$pin getNet] setDoNotTouch 1
    }
    puts "SRAM pins: [llength $pins] pin nets released for repair, $moved buffers moved behind their pin cells"
}

# The stock global-route stage repairs setup and hold in one call
if {[info procs ::sce_stock_repair_timing_helper] eq "" && [info procs ::repair_timing_helper] ne ""} {
    rename ::repair_timing_helper ::sce_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        with_sram_pin_nets_released {::sce_stock_repair_timing_helper {*}$args}
    }
}
