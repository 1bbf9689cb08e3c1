.. ===========================================================================
.. r16_closure.rst    Rebuild run r16 and release 1.5
.. ===========================================================================

========================================================================
Run r16: rebuild from an empty build/ and release 1.5
========================================================================

Run r16 is ``make signoff`` on a fresh clone of commit ``ab4494f``, with
build/ linked to an empty folder and 12 threads in every flow stage,
started at 21:33 on 2026-12-30. During the layout the clone was brought to
commit ``bbb2e01``, which adds only views and records. The chain was
stopped while it built the views, which went on to their end, and ``make
release`` then ran in the same clone: its build and views steps found
nothing to do, and it ran the sign-off step as a release run beside the
own checks on the same build. It builds release 1.5, whose RTL differs
from release 1.4 only in a simulation assertion, and it is the first
rebuild of the release flow (four routed repair rounds) from an empty
build/. Every database of the run equals that of run r15 byte for byte,
and its GDS equals r15's record by record but for the dates. Release 1.5
is commit ``bbb2e01`` with the r16 build.

1. Change against r15
=====================

The flow, constraints, floorplan, limits and goals are those of r15 (flow
commit ``83d54f2``). The RTL changes in one assertion (commit
``ab4494f``).

The point writer's assertion ``line_work_in_time`` required that no line
close while the writer still issues the line before (``!(close &&
busy)``). A line of 256 beats leaves the writer ample time, but the
interface allows shorter lines, and a last line of up to about 32 beats
after a line on which several windows end stopped every simulation,
although the logic handles it (the short line's done events wait in
``late_done``). The assertion now checks only a close that comes at least
256 cycles after the one before it, as that of every 256-beat line does.
Its 9-bit cycle count stands under ``ifndef SYNTHESIS``. A first version
without the guard, in which the count had no load, still moved the
synthesized netlist of the point writer (5,156 to 5,405 cells in a trial
synthesis that was stopped), since Yosys's automatic names shifted and ABC
took another path. With the guard the synthesized netlist equals r15's
(sha256 ``b0eb7e31...``).

The testbench can place the short line inside a pass (bits 28 to 31 of a
pass's control word), and the case ``sop_short_sol`` repeats the pairs of
``sop_short_eop`` with one more full line after the short one, started by
``pix_sol``. ``make bench-runs`` gives::

    RTL of release 1.4 (commit 3b5be66, RTL=...):
    sop_short_eop: fails, [125970000] %Error: sce_point_writer.sv:552: Assertion failed in sce_tb.dut.u_ingest.u_writer.line_work_in_time: 'assert' failed.
    sop_short_sol: fails, [212779000] %Error: sce_point_writer.sv:552: Assertion failed in sce_tb.dut.u_ingest.u_writer.line_work_in_time: 'assert' failed.
    present RTL:
    sop_short_eop: BENCH PASS
    sop_short_sol: BENCH PASS

On a copy of the present RTL whose writer never leaves ``busy``, the
mended assertion still stops the workload run and sop_short_sol at the
first close of a 256-beat line (``sce_point_writer.sv:568``). Both runs
joined the extra bench of signoff/sce.toml.

2. Run r16
==========

The wall times of the stages (``scripts/stage_times.py`` on the flow logs)
and the sha256 of each stage's database against r15's build are given in
the following table.

=======================  =========  ===============================================
Stage                    Wall       Database against r15
=======================  =========  ===============================================
synthesis                3 min 47   ``1_2_yosys.v`` equal
floorplan and grid       23 s       ``2_floorplan.odb`` equal
global placement         8 min 40   ``3_3_place_gp.odb`` equal
scan, resize, detailed   4 min 5    ``3_3_place_scan.odb``, ``3_place.odb`` equal
placement
clock tree and repair    17 min 48  ``4_cts.odb`` equal
global route             37 min 26  ``5_1_grt.odb`` equal
detailed route           44 min 33  ``5_2_route.odb`` equal
repair round 1           26 min 7   ``5_4_eco_1.odb`` equal
repair round 2           34 min 43  ``5_4_eco_2.odb`` equal
repair round 3           23 min 15  ``5_4_eco_3.odb`` equal
repair round 4           14 min 27  ``5_4_eco.odb`` equal
fill, final report, GDS  10 min 56  ``6_final.odb`` equal (``779110e2...``), GDS at
                                    01:20
=======================  =========  ===============================================

The layout took 3 h 46 min to GDS (13,568 s of stage time). The GDS
compares as follows (``python3 scripts/gds_compare.py`` with r15's GDS)::

    23915618 and 23915618 records; 215 BGNLIB/BGNSTR date records differ; 0 other records differ
    PASS: the files are equal but for their dates

Rounds 1 to 3 of r15 came from r14's first try and its rerun at
``ce3074d``, and round 4 from a copy of the r14 build. r16 runs all four
in one pass from an empty build/ and gives the same databases, so the
release flow at ``83d54f2`` rebuilds the layout of release 1.4 exactly at
12 threads.

3. Sign-off
===========

Run r15b is ``signoff run signoff/sce.toml -j 3 --record`` on the r15
build at ``bbb2e01`` (the views rebuilt at ``ab4494f``, whose only change
is the commit line of their headers), 21:56 to 22:53, beside r16's
layout. It ended::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults, record

and wrote the same 15 figures as r15s, so runs/signoff.csv is unchanged.

Run r16r is the sign-off step of ``make release`` in the r16 clone at
``bbb2e01`` (``signoff run signoff/sce.toml -j 10 --release``, 01:36 to
02:05, beside the chain's own checks). It ended::

    SIGNOFF PASS sce: 30 passed; not applicable: lock, frozen, levels, faults

Its 297 check items give the same text as those of r15r (release 1.4) but
for coverage, whose counts include the new lines of the assertion's cycle
count: 97.853% of lines (2,142 of 2,189) and 96.552% of branches (700 of
725) by the design's own bench, against 97.846% and 96.533% in r15r. Its
figures line is that of r15r::

    figures: bench_window_cycles=3454 bench_pass_tail_cycles=6686 synth_cells=1.1259e+05 die_area_um2=6.4524e+06 core_area_um2=6.353e+06 cell_area_um2=2.4584e+06 wire_length_um=8.4632e+06 power_mw=38.53 period_ns=8.47 setup_slack_ns=0.10169 hold_slack_ns=0.017293 timed_endpoints=1.4454e+05 exceptions=10 excepted_endpoints=40786 max_delays_ns=48.47

The lock is compared in the project's own checkout (run r15b, 3 of 3); the
clone of the run lies elsewhere, so signoff found nothing to compare there.
Setup at slow is +0.1017 ns (func) and +8.723 ns (shift), hold at fast,
typical and slow +0.0173, +0.042 and +0.049 ns, IR drop 0.117% (VSS) and
0.172% (VDD), clock-pin slew 124.15 ps at typical, 38.53 mW on the workload
and 2,458,381 um2 of cells, as in r15r.

4. Function
===========

On the RTL of ``ab4494f``, sign-off's function checks (runs r15b and
r16r, and the same checks alone at ``ab4494f`` with 2 jobs) give: bench 16
of 16, window_cycles 3,454, pass_tail_cycles 6,686; coverage 97.85% of
lines and 96.55% of branches by the design's own bench, which binds at a
release, and 98.49% and 97.66% with the extra bench (r15b);
mutants 96.7% of 30 and 95% of 20, with the two survivors of release 1.4
(``held_sin`` of ``u_sweep`` never reset, and a constant bit in the lane's
``sum_nv`` logic); gate-level runs 24 of 24. The extra bench now has five
runs, and all pass.

5. Own checks
=============

The own checks of the r16 chain (``build/signoff_steps``, ``make
release``) are given in the following table.

===================  ========  =========  ===================================================
Check                Wall      Result     Figures
===================  ========  =========  ===================================================
pin check            1 s       pass       signal pins in order and pitch
pin check self-test  1 s       pass
floorplan            20 s      pass
TopMetal2            8 s       pass       no shape
TopMetal2 self-test  2 s       pass
clock report         326 s     pass       every pin, corner and mode
clock report         321 s     pass
self-test
scan shift           160 s     pass       8 of 8 chains, 0 wrong bits
scan shift           176 s     pass
self-test
four-state reset     123 s     pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           195 s     pass       A_DOUT 24.0 fF (55), input slew 0.196 ns (0.45),
                                          drivers within 31.9 um, diodes within 60 um
SRAM check           144 s     pass
self-test
fill timing          396 s     pass       +0.0415 ns with grounded fill
fill timing          1 s       pass
self-test
strict antenna deck  2,703 s   pass       2 gates marked, none over a ratio of 220
strict antenna       1 s       pass       a report without an items section fails
self-test
cross-kit            60 s      pass       484 words identical in value, clk_pix cycle and
                                          clk_host cycle, at 8.47 and 12.5 ns
cross-kit self-test  23 s      pass       the late SRAM wrapper fails the comparison
activity             32 s      pass       the workload's SRAM accesses and gate openings
===================  ========  =========  ===================================================

The chain ended with 23 steps passed and 0 failed, its sign-off step r16r
included, at 02:58. The power census (``make power-census``, 191 s) divides
r16r's power report (37.927 mW in its instance table, plus the 0.603 mW of
SRAM accesses that the configuration adds) by cell group exactly as it
divided r15s's (``r15_closure.rst``, section 5): clock tree buffers and
inverters 17.936 mW, registers 17.372 mW, logic 1.116 mW.

6. sky130 reference
===================

Run k04 is ``make sky130`` and ``signoff run signoff/sce_sky130.toml
--record -j 3`` on a fresh clone of ``bbb2e01`` (signoff 1.6d), 22:19 to
22:45. It ended as k03 did::

    SIGNOFF OPEN sce_sky130 (not signed off): 11 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open item stands under a ``tool:`` row of signoff/pending
(extraction stops with RCX-0081 on a die of zero area), its figures equal
k03's (86,809 cells, window_cycles 3,448, pass_tail_cycles 6,680), the
synthesized netlist misses 80 MHz at ss_100C_1v60 by 1.036 ns as in k03,
and runs/signoff.csv is unchanged.

7. Release 1.5
==============

Release 1.5 is commit ``bbb2e01`` with the r16 build. Its databases are
those of release 1.4 (section 6 of ``r15_closure.rst`` gives their
sha256), but for the GDS dates and the commit line of the views' headers.
The r16 GDS has the sha256 ``c949049b497d022dfd2fefe6f8cedfea5b4115cd56ce329a7bb904c5d5c0afe8``. The kit's extra DRC rules passed
on the r15 GDS (``r15_drc_extra.txt``: 862 rules, 0 markers), which the
r16 GDS equals but for its dates; they were not run again on the r16 GDS.

8. Open
=======

- The fourth repair round has no extraction after its own two cells;
  sign-off's is their only timing.
- Sign-off's power check still gives each SRAM macro about 3 uW (2.92 to
  3.14 uW in r15b) where the workload's accesses give 0.0754 mW a macro;
  the ``tool:`` row ``sce:power`` stays.
