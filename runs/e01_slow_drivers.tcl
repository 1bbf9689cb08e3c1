# =============================================================================
# e01_slow_drivers.tcl    Trial e01: slow drivers made larger, timing only
# =============================================================================
#
# The trial of the slow-driver sizing (flow/eco.tcl, slow_drivers) on a
# final database with its fill-timing parasitics, without routing: setup at
# slow in the functional mode with and without grounded fill, before and
# after the drivers on paths within 0.6 ns of failing whose output slews
# more than 0.35 ns take the next larger size. Run from the checkout:
#
#     E01_RESULTS=build/orfs/results/ihp-sg13g2/sce/base E01_LIB=build/orfs/lib \
#         openroad -exit -no_splash -threads 4 runs/e01_slow_drivers.tcl
#
# It reads 6_final.odb, 6_final_nofill_slow.spef and 6_final_fill_slow.spef
# of make fill-timing, and writes nothing.

set results $::env(E01_RESULTS)
set lib     $::env(E01_LIB)
define_corners nofill fill
foreach corner {nofill fill} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner $corner $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $results/6_final.odb
read_spef -corner nofill $results/6_final_nofill_slow.spef
read_spef -corner fill $results/6_final_fill_slow.spef
set ::clock_tree_built 1
read_sdc constraints/sce_func.sdc
set_propagated_clock [all_clocks]

proc report_setup {label} {
    puts [format "E01 %-7s setup nofill %.3f ns, fill %.3f ns, TNS fill %.3f ns" $label \
        [sta::worst_slack -scene nofill -max] [sta::worst_slack -scene fill -max] \
        [sta::total_negative_slack -scene fill -max]]
}
report_setup before

set thresholds {0.25 0.30 0.35 0.45}
foreach threshold $thresholds {
    set count($threshold) 0
}
set candidates {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 0.6} {
            continue
        }
        set slew [get_property $pin slew_max]
        foreach threshold $thresholds {
            if {$slew > $threshold} {
                incr count($threshold)
            }
        }
        if {$slew > 0.35} {
            lappend candidates [list $inst [[$inst getMaster] getName]]
        }
    }
}
foreach threshold $thresholds {
    puts "E01 drivers under 0.6 ns of slack slewing over $threshold ns: $count($threshold)"
}

# The same choice of size as flow/eco.tcl
set db [ord::get_db]
set swapped 0
foreach candidate $candidates {
    lassign $candidate inst name
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base size]} {
        continue
    }
    set larger ""
    if {$base in {sg13g2_buf sg13g2_inv}} {
        foreach next {4 8 16} {
            if {$next > $size} {
                set larger ${base}_$next
                break
            }
        }
    } else {
        set larger ${base}_[expr {2 * $size}]
    }
    if {$larger eq ""} {
        continue
    }
    set master [$db findMaster $larger]
    if {$master eq "NULL"} {
        continue
    }
    $inst swapMaster $master
    incr swapped
}
puts "E01 drivers made larger: $swapped"
report_setup after
