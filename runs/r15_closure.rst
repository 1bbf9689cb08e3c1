.. ===========================================================================
.. r15_closure.rst    Closure run r15 and release 1.4
.. ===========================================================================

========================================================================
Run r15: fourth routed repair round and release 1.4
========================================================================

Run r15 continues run r14 (``r14_closure.rst``) from its third repair
round's database with the fourth routed repair round of commit
``83d54f2``, then fill, the final report and the GDS, the views, the
chain's sign-off and own checks, and a release run. It was run on a copy
of the r14 build (``cp -a``) in a fresh clone at 12 threads, started at
04:27 on 2026-12-30. Release 1.4 is commit ``58eb5f9`` with the r15 build;
its release run ended in SIGNOFF PASS.

1. Change against r14
=====================

The RTL, constraints, floorplan, limits and goals are those of r14
(RTL commit ``3b5be66``); only the routed repair changes (commit
``83d54f2``).

r14's third repair round extracted -0.005 ns of hold at
``gen_bank[3].u_bank/u_sram/u_macro/A_DIN[62]``, put its three hold buffers
on other paths (a scan input in ``u_ingest`` slot 3, one in
``u_window_state``, one in ``u_config``) and ended at +0.031 ns on its
estimate. Its changed nets were timed with placement estimates beside the
extracted ones, and the hold repair's estimate passed the endpoint
although nothing on its path had changed. Sign-off then found -0.0046 ns
there at fast (run r14s).

The third round now writes ``5_4_eco_3.odb``. A fourth round
(``flow/eco.tcl`` with ``SCE_ECO_HOLD_CELLS=1``) extracts it in a session
of its own, lists every endpoint whose hold slack at any corner lies
under 0.02 ns, and puts a delay cell in front of each: in front of the
endpoint's input, or, for an SRAM pin, in front of the input of its pin
cell, so that the pin cell stays the one cell on the pin's net. It takes
``sg13g2_dlygate4sd1_1``, or ``sg13g2_buf_1`` where that leaves less than
0.1 ns of setup slack or does not reach the 0.02 ns, and leaves an endpoint
as it was (and names it in the log) when neither serves. It repairs
nothing else; setup and electrical misses are left to the earlier rounds.
The touched nets are routed again as in the other rounds. The fill
keepout reads the fourth round's extraction.

2. The fourth round
===================

The wall times, from the flow's log dates, are given in the following
table.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
extraction of round 3    about 1    setup +0.102 ns, TNS 0, hold -0.005 ns; 0
database                 min        slew, capacitance and fanout misses
repair round 4           15 min 48  2 endpoints under 0.02 ns; 2 delay cells;
                                    4 nets routed again, 117,870 cells locked,
                                    0 router violations, 0 antenna violations
fill                     2 min 52
final report, GDS        7 min 2    GDS at 04:54
views                    about 7    passed (``make -j6 views``)
                         min
=======================  =========  ===============================================

The round's log gives::

    ECO extracted 4  setup 0.102 ns, TNS 0.000 ns, hold -0.005 ns
    ECO extracted 4: hold -0.0047 ns at gen_bank[3].u_bank/u_sram/u_macro/A_DIN[62]
    ECO extracted 4: hold 0.0181 ns at gen_bank[0].u_bank/u_sram/u_macro/A_DIN[31]
    ECO hold cell gen_bank[3].u_bank/u_sram/u_macro/A_DIN[62]  sg13g2_dlygate4sd1_1  hold -0.005 (extracted -0.005) -> 0.142 ns, setup 7.281 -> 6.763 ns
    ECO hold cell gen_bank[0].u_bank/u_sram/u_macro/A_DIN[31]  sg13g2_dlygate4sd1_1  hold 0.018 (extracted 0.018) -> 0.134 ns, setup 7.743 -> 7.349 ns
    ECO repaired 4   setup 0.102 ns, TNS 0.000 ns, hold 0.031 ns

The extraction of round 3's wires gave the figures that sign-off had
given for r14 (setup +0.1015, hold -0.0047 ns at the same endpoint). The
new cells' slack after routing was seen only through sign-off (section 3);
the round has no extraction after its own changes.

3. Sign-off
===========

Run r15s is the chain's sign-off step (``scripts/signoff.sh`` in the r15
clone at ``9bd782a``, views committed; ``signoff run --record -j 10``,
05:05 to 05:33). It ended in SIGNOFF FAIL with 28 checks passed; the slack
check's timing items passed 39 of 39, and its one failure was the pending
row of r14's hold miss::

    fail pending/*: nothing fails under the pending row sce:slack: remove the row

The row was removed and the record written by r15s committed (commit
``58eb5f9``). Run r15r is ``signoff run signoff/sce.toml --release -j 10``
on the r15 build at ``58eb5f9`` (05:34 to 06:00). It ended::

    SIGNOFF PASS sce: 30 passed; not applicable: lock, frozen, levels, faults

Its check lines are in ``r15_signoff.txt``. The lock is compared in the
project's own checkout; the clone of the run
lies elsewhere, so signoff found nothing to compare there.

4. Against r14
==============

The sign-off figures of r15 (run r15r) and r14 (run r14s) are compared
in the following table.

=========================================  ==================  ==================
Figure                                     r14s                r15r (release 1.4)
=========================================  ==================  ==================
power_mw, workload, typical                38.531              38.530
cell area (um2)                            2,458,350           2,458,381
setup WNS at slow, functional / shift      +0.1015 / +8.723    +0.1017 / +8.723
(ns), TNS                                  TNS 0               TNS 0
setup WNS, functional, typical / fast      +3.192 / +3.859     +3.193 / +3.859
hold WNS, fast / typical / slow (ns)       -0.0047 / +0.042    +0.0173 / +0.042
                                           / +0.049            / +0.049
worst hold path at fast                    A_DIN[62], bank 3   pix_data[26] to
                                                               u_ingest in_data[26]
mean register clock arrival at slow,       3.769 / 2.056       3.769 / 2.056
clk_pix / clk_host (ns)
port skew, functional, slow (ns)           0.256 / 0.076       0.256 / 0.075
clock-pin slew at typical (ps)             124.2 (0 over)      124.1 (0 over)
slew, capacitance, fanout misses           0, 0, 0             0, 0, 0
IR drop VSS / VDD                          0.117% / 0.172%     0.117% / 0.172%
wire length (um)                           8,463,260           8,463,228
LVS                                        367,706 instances   367,706 instances,
                                                               119,411 nets, 128 ports
DRC, main rules                            590, clean          590, clean
=========================================  ==================  ==================

Function in r15r, on the same RTL as r14: bench 16 of 16, window_cycles
3,454, pass_tail_cycles 6,686; coverage 97.85% of lines and 96.53% of
branches (the design's own bench, which binds at a release); mutants
96.7% (29 of 30) and 95% (19 of 20); gate-level runs 24 of 24; views
rebuilt 9 of 9; record 17 of 17.

5. Own checks of the chain
==========================

The chain's own checks on the r15 database (``build/signoff_steps``) are
given in the following table.

===================  ========  =========  ===================================================
Check                Wall      Result     Figures
===================  ========  =========  ===================================================
pin check            1 s       pass       signal pins in order and pitch
pin check self-test  1 s       pass
floorplan            26 s      pass
TopMetal2            9 s       pass       no shape
TopMetal2 self-test  1 s       pass
clock report         347 s     pass       every pin, corner and mode
clock report         281 s     pass
self-test
scan shift           106 s     pass       8 of 8 chains, 0 wrong bits
scan shift           133 s     pass
self-test
four-state reset     96 s      pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           194 s     pass       A_DOUT 24.0 fF (55), input slew 0.196 ns (0.45),
                                          drivers within 31.9 um, diodes within 60 um;
                                          hold at fast on its extraction +0.030 ns
SRAM check           131 s     pass
self-test
fill timing          299 s     pass       +0.0415 ns with grounded fill
fill timing          1 s       pass
self-test
strict antenna deck  2,105 s   pass       2 gates marked (200.7), none over a ratio of 220
strict antenna       2 s       pass       a report without an items section fails
self-test
cross-kit            68 s      pass       484 words identical in value, clk_pix cycle and
                                          clk_host cycle, at 8.47 and 12.5 ns
cross-kit self-test  28 s      pass       the late SRAM wrapper fails the comparison
activity             39 s      pass       the workload's SRAM accesses and gate openings
power census         229 s     pass       power by cell group, below
===================  ========  =========  ===================================================

The chain ended with 22 steps passed and 1 failed, the sign-off step
r15s of section 3. The power census divides sign-off's power report of
r15s (37.93 mW in its instance table, plus the 0.603 mW of SRAM accesses
that the configuration adds) by cell group as follows.

=====================================  =======  =========  ======
Group                                  Cells    mW         Share
=====================================  =======  =========  ======
clock tree buffers and inverters       5,405    17.936     47.3%
clock gates                            339      0.620      1.6%
registers                              20,616   17.372     45.8%
SRAM macros (instance table)           8        0.024      0.1%
logic                                  66,721   1.116      2.9%
data buffers and inverters             24,385   0.858      2.3%
fill, decap, tie and diode cells       250,232  0.000      0.0%
=====================================  =======  =========  ======

Of the buffers by the stage that added them, routed repair rounds 1 to 4
added 124, 90, 8 and 2 cells that remain in the final database.

6. Release 1.4
==============

Release 1.4 is commit ``58eb5f9`` with the r15 build (run r15r, SIGNOFF
PASS). Its files have the following sha256 checksums.

::

    73e222c23f8184c716811483bfbd3c99a683677544f49e7fd8c4f577babc323e  6_final.gds (= views sce.gds)
    779110e2f7693387f21c739d0215d9685cbfac102f1dbccd787b2a6f9a1d4377  6_final.odb
    b0eb7e31d36e7a66aaa70ca85f130056fcb38343d23d12439890e2cd61d0e7f2  1_2_yosys.v
    79081bd49b0003baaa574c3c06234e290afc2b1fe1d3bba50f3ddc79ffde351e  sce.v
    f3f1a1d38dec8aa82cd22ca5a6cd03ee2c89730c8d0c5528d2d6ed69bb3db533  sce.lef
    894a638cf13e49765034288cab5e048912dac18a1ce628c3b2c96c787890af2e  sce_func_fast_1p32V_m40C.lib
    4d677cb329cf7211a98f0151cd9a0d0bdb836ba20abd1b089b1acaecf14525a1  sce_func_slow_1p08V_125C.lib
    b0f97b74c9ff18e0335735d0293959e835395bc746634ab991fe26986fee38eb  sce_func_typ_1p20V_25C.lib
    214435343e190228da63502ec0e0998e8cdc26846cad7e1e1013b1b33eeaae28  sce_shift_fast_1p32V_m40C.lib
    309860a6ccc0f3f825274c819a4b305638cef0a2d19eeaf2bfe8256c13ae75bd  sce_shift_slow_1p08V_125C.lib
    e33e5ef542fe52d299c215efd8984e439c6b05e6e9620103a42d158f6e5f52a2  sce_shift_typ_1p20V_25C.lib
    b5ed7e279cab6df26e11d70169ed39112b46fd0f323bb7995cad4198f75615c2  sce_func.sdc
    63f505fa35658247c53cee3bd406644ebc5be4e0ec67dfd75cc553e61577df3a  sce_shift.sdc

The synthesized netlist is r14's (same sha256). The layout and the
placement by unit are in ``r15_final.png`` and ``r15_units.png``.

7. Open
=======

- Rounds 1 to 3 of r15 are r14's (``5_4_eco_1.odb`` and ``5_4_eco_2.odb``
  from r14's first try, round 3 from its rerun at ``ce3074d``); rounds 1
  to 3 of ``flow/eco.tcl`` at ``83d54f2`` run the same code as at
  ``ce3074d``. A rebuild of r15 from an empty build/ was not run here;
  run r16 (``r16_closure.rst``) later gave every database of r15 from an
  empty build/.
- The fourth round has no extraction after its own two cells; sign-off's
  is the only timing of them.
- The kit's extra DRC rules ran on the r15 GDS after the release
  (``signoff run signoff/sce_drc_extra.toml --only drc -j 3``, 06:00 to
  08:36): PASS, 862 rules, 0 markers, SRAMs as black boxes and density not
  checked (``r15_drc_extra.txt``). The row ``own:drc_extra:r15`` was
  removed.
- The testbench run sop_short_eop fails on the point writer's assertion
  ``line_work_in_time`` (test plan, section 5.1), on this RTL as on
  release 1.2.
