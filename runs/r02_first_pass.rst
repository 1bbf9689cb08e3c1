.. ===========================================================================
.. r02_first_pass.rst    Frozen RTL from synthesis to GDS and sign-off
.. ===========================================================================

=====================================
Run r02: first full pass
=====================================

Run r01 had left the lanes' rotation, turn, square and cross stages and the
solver's multiplier slices 0.5 to 1.3 ns short at global route. The RTL of
commit ``107a628`` splits them further: the rotation takes four 4-bit offset
slices added in pairs, then halves, then axes, the side choice and the
residual clamp take a stage each, the square takes three 6-bit slices folded
over two stages, the accumulators use a three-block carry-select add, and the
solver's multiplier takes five 5-bit slices of its second operand and two more
stages. The lanes are three cycles deeper and each multiply two cycles longer.
The testbench passes on it with window_cycles 3,333 and pass_tail_cycles
6,439. Placement ran at the density of run p06.

Run r02 took this RTL with the flow of commits ``b785bec`` to ``1fb2f02``
(8 threads from global route on) through every stage to a GDS, and then
through the full sign-off run. The figures of each stage are given in the
following table (setup at the slow corner, hold at the fast corner, functional
mode).

==================================  ===================  ==================
Stage                               Setup WNS / TNS, ns  Hold WNS, ns
==================================  ===================  ==================
global placement, no repair         -0.069 / -0.07       .
clock trees and repair              -0.118 / -0.3        +0.050
global route, before repair         -0.821 / -25.6       .
global route, after repair          -0.245 / -1.86       +0.049
sign-off, routed and extracted      -1.594 / -4.51       -0.057
==================================  ===================  ==================

Other figures of the run:

=======================================  ===========================================
Figure                                   Value
=======================================  ===========================================
synthesized cells (buffers aside)        90,928, 20,721 flops
die                                      5,367.84 x 1,202.04 um (6.452 mm2)
utilization                              52.00% at the floorplan, 53.53% placed
scan chains                              7 x 2,858 to 2,859 flops (clk_pix), 603 (clk_host)
global route                             no overflow, Metal2 52.0%, Metal3 48.3%
detailed route                           0 router violations, 8.47 m, 944,305 vias
antenna repair                           60 diodes in three rounds, 0 violations left
detailed route time                      82 min on 8 threads, antenna rounds included
clk_pix at slow (final, extracted)       3.495 ns mean insertion, 0.459 ns spread
clk_host at slow (final, extracted)      2.297 ns mean insertion, 0.344 ns spread
SRAM clock lead at slow                  0.435 to 0.536 ns
hold delay cells                         856
=======================================  ===========================================

The clock figures come from ``scripts/clock_report.sh`` on the final database;
the TopMetal check, the scan shift simulation through all eight chains and its
broken-chain self-test were run on the final GDS and netlist and passed (the
self-test failed chain 0 with 1,463 wrong bits, as it must).

Sign-off
--------

The full ``signoff run signoff/sce.toml --record`` read the final database
and GDS of the run and ended in SIGNOFF FAIL after 2 hours, 7,266 s of it in
the DRC decks. Its lines are kept in ``runs/r02_signoff.txt``, its figures in
``runs/signoff.csv``, and every miss stands in ``signoff/pending``. These
passed: lock, design, bench, size, placement, structure, antenna, crossings,
equiv, grid, coverage, macros, parasitics, corners, gatesim, power (45.9 mW
on the workload), mutants, sdc, goals, routing, ir (0.11% static drop on
each net), lvs, rtl and drc (the kit's decks, density not checked). The
misses are these:

- slack: setup -1.594 ns at slow over 16 endpoints (TNS -4.51 ns), all from
  the output FIFO's synchronized read pointer through the full check into
  ``u_packer/out_data``. Size-1 and size-2 gates there drive 70 to 150 fF of
  routed wire (1.0 to 1.3 ns of slew), which global route had estimated far
  lower. Hold misses by up to 0.057 ns at fast on 95 scan data pins and by
  0.024 ns at typical on 4.
- electrical: 13 pins over the slew limit (worst 2.707 ns at a clock gate's
  enable that an antenna diode loads) and 33 over their capacitance limit at
  slow (worst 688 fF on a write-data flop that fans out to the banks).
- clocks: 2 clock pins at 193.6 ps of slew at typical, against 150 ps, on the
  output FIFO's write-pointer synchronizer.
- constrained and exceptions: the functional-mode SDC of this run left the
  scan ports without delays. Commit ``001f41d`` gives them their shift budget
  in functional mode, and a second run of these checks on the same database is
  given in ``runs/r02_signoff.txt``.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` was written to mend these on the routed database: it
extracts the wires, scales their capacitance by 1.12 and 0.88 as sign-off
does (its first form, which set the scale with adjust_rc, was caught by its
own ratio check reading 1.000), repairs slew, capacitance, fanout, setup and
hold, and routes the touched nets again. On this database the repair itself
reached +0.018 ns of setup against a 0.1 ns margin and put in 855 hold
buffers. Its detailed route did not converge::

    [INFO DRT-0199]   Number of violations = 1146011.
    [INFO DRT-0199]   Number of violations = 1134806.

The markers are shorts and minimum-area faults across all layers, so the
router treated far more than the 6,068 touched nets as new. On the r01
database the same stage stopped earlier on diagonal wire pieces at the SRAM
and port pins (DRT-1010). The stage was stopped. The final database is the
routed one with its clock net names fixed (``flow/names.tcl``), since run
r01 showed that nets named like their buffers made the netlist unreadable to
sign-off.

The stage now removes every signal wire after the repair and routes the
block again (commit ``3227fc6``, ``make eco``, run r02f). On the r02 database
the route converged like the first one (47,923 markers after the first pass,
0 after the sixth, then three antenna rounds, 136 diodes in all) and left 0 antenna violations, with 8.49 m of
wire. Sign-off's timing, clock, electrical and routing checks on it gave the
figures in the following table against the final database.

===================================  ==================  ==================
Figure                               r02s (final)        r02f (repaired)
===================================  ==================  ==================
setup at slow, ns                    -1.594 (16 ends)    -0.190 (9 ends)
setup TNS, ns                        -4.51               -0.81
hold, worst of all corners, ns       -0.057              +0.006
slew misses at slow                  13                  82
capacitance misses at slow           33                  48
clock-pin slew at typical, ps        193.6               180.5
routing check                        pass                pass
===================================  ==================  ==================

The repair closes hold and most of setup, but the full reroute lengthened
other nets, so new slew and capacitance misses appear on buffers that the
repair placed for the old wires (worst 3.598 ns of slew and 566 fF), and the
worst setup path moved to the ingest's threshold staging. The repaired
database is therefore not the final one: its repair has to be repeated on
its own extraction, or the slew and capacitance repair done before the
route. It has no GDS, and DRC, LVS and the logic checks were not run on it.

Not run: a second repair round on the r02f database and the strict antenna
deck.
