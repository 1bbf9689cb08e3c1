# =============================================================================
# scan_enable.tcl    Scan enable buffer tree sized for speed
# =============================================================================

# Placement buffers scan_en with a tree of sg13g2_buf_1 up to 13 levels deep
# over the whole die, about 1 ns a level at slow. Timing repair stalled on it
# after 1,300 passes with all 18,683 scan enable endpoints still failing. The
# inner buffers become buf_4 and the leaves buf_2 before repair. Inner buf_8
# and leaves buf_4, as before release 1.2, cost 26,000 um2 more and gave no
# better slack after the tree (trial t09 against t06, runs/w01_power.rst).
set block [ord::get_db_block]
set inner [[ord::get_db] findMaster sg13g2_buf_4]
set leaf  [[ord::get_db] findMaster sg13g2_buf_2]

proc drives_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set resized 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set master [expr {[drives_buffer $output] ? $inner : $leaf}]
        if {[[$inst getMaster] getArea] < [$master getArea]} {
            $inst swapMaster $master
            incr resized
        }
        lappend queue $output
    }
}
puts "Scan enable buffers resized: $resized"
estimate_parasitics -placement
