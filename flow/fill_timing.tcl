# =============================================================================
# fill_timing.tcl    Setup timing with metal fill as grounded metal
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(RESULTS_DIR)/6_final
set step $::env(SCE_FILL_TIMING_STEP)

# -----------------------------------------------------------------------------
# Extraction, with the fill grounded or without it
# -----------------------------------------------------------------------------

# Extraction rewrites the wires it reads, so each variant runs in a session of
# its own and the database is never written. OpenRCX skips dbFill shapes, so
# they are redrawn as the wires of a special ground net, which it extracts as
# grounded context. Floating fill couples less, so this is an upper bound.
if {$step eq "extract"} {
    load_design 6_final.odb 6_final.sdc
    set block [ord::get_db_block]
    set variant $::env(SCE_FILL_TIMING_FILL)

    if {$variant eq "fill"} {
        set ground [odb::dbNet_create $block SCE_FILL_GROUND]
        $ground setSpecial
        $ground setSigType GROUND
        set swire [odb::dbSWire_create $ground ROUTED]
        set shapes [dict create]
        foreach fill [$block getFills] {
            set rect  [$fill getRect]
            set layer [$fill getTechLayer]
            odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
            dict incr shapes [$layer getName]
        }
        foreach fill [$block getFills] {
            odb::dbFill_destroy $fill
        }
        if {[dict size $shapes] == 0} {
            error "fill_timing: 6_final.odb holds no fill shapes"
        }
        dict for {layer count} $shapes {
            puts [format "FILL_TIMING grounded %-10s %8d" $layer $count]
        }
    } elseif {$variant eq "nofill"} {
        puts "FILL_TIMING fill shapes left out: [llength [$block getFills]]"
    } else {
        error "fill_timing: SCE_FILL_TIMING_FILL must be fill or nofill, not $variant"
    }

    # Nominal rules, with the slow corner's capacitance scale of eco_extract.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef ${stem}_${variant}_typ.spef
    puts [exec python3 [file join [file dirname [info script]] spef_scale.py] \
        ${stem}_${variant}_typ.spef ${stem}_${variant}_slow.spef 1.12]
    exit
}

if {$step ne "time"} {
    error "fill_timing: SCE_FILL_TIMING_STEP must be extract or time, not $step"
}

# -----------------------------------------------------------------------------
# Both parasitics at the slow corner, functional mode
# -----------------------------------------------------------------------------

# One scene for each extraction, both with the slow views. The second read of
# each view warns that the library exists (STA-1140), which is expected. The
# SDC is read after the parasitics because its port budgets count from the
# mean clock arrival of the built tree.
set variants {nofill fill}
define_corners {*}$variants
foreach variant $variants {
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner $variant $library
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach variant $variants {
    read_spef -corner $variant ${stem}_${variant}_slow.spef
}

set ::clock_tree_built 1
read_sdc constraints/sce_func.sdc
set_propagated_clock [all_clocks]

puts "FILL_TIMING note   Upper bound: every fill shape is timed as grounded metal."
puts "FILL_TIMING note   Floating fill couples less. Sign-off's own extraction ignores fill."
puts "FILL_TIMING note   Slow corner (slow views, extraction times 1.12), constraints/sce_func.sdc, propagated clocks."

# -----------------------------------------------------------------------------
# Setup figures
# -----------------------------------------------------------------------------

# wns is the worst slack, so it is positive when every path meets
foreach variant $variants {
    set worst [sta::worst_slack -scene $variant -max]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        error "fill_timing: no constrained setup path in scene $variant"
    }
    set tns [sta::total_negative_slack -scene $variant -max]

    # An endpoint can end paths of several groups, so failures are counted
    # once per pin
    set failing [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $variant -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set failing [get_full_name [get_property $path endpoint]] 1
        }
    }
    dict set figures $variant [list $worst $tns [dict size $failing]]
    puts [format "FILL_TIMING setup  %-7s wns %8.4f ns  tns %9.4f ns  failing %6d" \
        $variant $worst $tns [dict size $failing]]
}

lassign [dict get $figures nofill] base_worst base_tns
lassign [dict get $figures fill] fill_worst fill_tns
puts [format "FILL_TIMING change          wns %8.4f ns  tns %9.4f ns" \
    [expr {$fill_worst - $base_worst}] [expr {$fill_tns - $base_tns}]]

# -----------------------------------------------------------------------------
# Worst endpoints with fill
# -----------------------------------------------------------------------------

proc worst_path_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set ends {}
foreach path [find_timing_paths -path_delay max -scenes fill -group_path_count 10 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[catch {get_full_name [get_property $path endpoint_clock]} clock]} {
        set clock none
    }
    lappend ends [list [get_property $path slack] [get_full_name $pin] $pin $clock]
}
set seen [dict create]
set rank 0
foreach end [lsort -real -index 0 $ends] {
    lassign $end slack name pin clock
    if {[dict exists $seen $name] || $rank == 10} {
        continue
    }
    dict set seen $name 1
    incr rank

    # The same endpoint without fill, worst over its path groups
    set base [worst_path_slack [find_timing_paths -path_delay max -scenes nofill -to $pin -group_path_count 1]]
    if {$base eq ""} {
        error "fill_timing: no path to $name without fill"
    }
    puts [format "FILL_TIMING end %2d  fill %8.4f  nofill %8.4f  %-9s %s" $rank $slack $base $clock $name]
}
if {$rank < 10} {
    error "fill_timing: only $rank endpoints with a setup check"
}
