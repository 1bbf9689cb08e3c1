.. ===========================================================================
.. r13_closure.rst    Closure run r13 and release 1.2
.. ===========================================================================

========================================================================
Run r13: second closure run of release 1.2
========================================================================

Run r13 is ``make signoff`` on a fresh clone of commit ``004481d``, with
build/ linked to an empty folder and 12 threads in every flow stage,
started at 14:42 on 2026-12-28. It is the second closure run toward
release 1.2: the same RTL, outline, pins, SRAM rows, power grid and limits
as release 1.1 (run r10), with the power goal of 40.9 mW (SRAM accesses
counted) and the cell area goal of 2,480,000 um2 in ``signoff/sce.toml``.
It meets both goals, and with its views committed (commit ``e45216b``) its
release run ends in SIGNOFF PASS (section 6). Release 1.2 is commit
``e45216b`` with the r13 build.

1. Changes against r12
======================

The flow of ``004481d`` carries the mends of the faults that r12 showed and
one change for area (``r12_closure.rst``, sections 5 and 6):

- ``flow/tie_share.tcl`` leaves every tie cell that drives an SRAM pin
  alone (r12: one tie drove A_DLY of all eight banks, and nine SRAM pins
  had up to 2.49 ns of slew).
- ``flow/eco.tcl`` names the far-sink clock buffers of the routed repair
  from the last part of the clock net's name (r12: 12 buffers whose
  parasitics the views could not map, so ``make views`` stopped).
- ``flow/clock_slew.tcl`` steps tree buffers up after the balancing step
  and the SRAM clock taps, until no tree buffer's loads slew over 0.15 ns
  at slow (r12: 75 register clock pins over 150 ps at typical).
- ``flow/recover_power.tcl`` makes the cells of paths with slack smaller
  after the global route repair (``repair_timing -recover_power 100
  -match_cell_footprint``, then repair_design, detailed placement and the
  router following incrementally).

2. Run r13
==========

Synthesis gave the netlist of r10 and r12 (``1_2_yosys.v`` equal by md5).
The wall times of the stages (``build/signoff_steps/stage_times.txt``) and
their results are given in the following table.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
synthesis                3 min 23   netlist of r10
floorplan and grid       19 s       tie cells: 1,544 tiehi pins on 193 cells, 68
                                    tielo pins on 9 cells; ties of SRAM pins kept
                                    (one a pin); 1,600 SRAM pin buffers and 2,272
                                    SRAM pin diodes
global placement         6 min 56
scan, resize, detailed   3 min 15
placement
clock tree and repair    14 min 16  clock sizing in 7 rounds (5,418 buffers
                                    sized, 2,560 buf_16 to buf_8); balancing
                                    moved 708 clk_pix sinks over three rounds,
                                    registers 3.112 to 4.326 ns at slow; clock
                                    slew steps 35, 5 and 1 (41 over 5,405 tree
                                    buffers); 1,815 hold buffers
global route             33 min 9   overflow 0; 212 hold buffers; power
                                    recovery 4,773 cells made smaller, 2,479,762
                                    to 2,464,006 um2 (it ended after 500 tries in
                                    a row that gave negative slack); 865 diodes;
                                    end of stage setup -0.177 ns, TNS -1.67 ns,
                                    hold +0.033 ns, cell area 2,469,589 um2
detailed route           67 min 13  0 markers
repair round 1           32 min 24  extracted -0.619 ns, TNS -2.300 ns, hold
                                    -0.054 ns, 15 slew, capacitance and fanout
                                    misses, 474 slow drivers; 417 cells made
                                    larger, 29 buffers beside drivers without a
                                    larger size; 1,379 nets routed again, 0
                                    markers; estimate +0.102 ns, hold +0.030 ns
repair round 2           30 min 37  extracted -0.029 ns, TNS -0.052 ns, hold
                                    +0.005 ns, 5 misses, 45 slow drivers; 234
                                    nets routed again, 0 markers; estimate
                                    +0.073 ns, cell area 2,475,783 um2
repair round 3           31 min 5   extracted +0.079 ns, TNS 0, hold +0.023 ns,
                                    2 fanout misses (diodes counted); 16 nets
                                    routed again, 0 markers; estimate +0.108
                                    ns, hold +0.031 ns
fill                     3 min
final report, GDS        6 min 49
views                    15 min 34  passed
=======================  =========  ===============================================

The layout took 3 h 53 min (13,971 s for the chain's build step), against
4 h 24 min for r12: each repair round rerouted fewer nets. The chain's
sign-off step and own checks followed from 18:52.

3. Sign-off
===========

The chain's own ``signoff run signoff/sce.toml -j 10 --record`` on the r13
build (18:52 to 19:25, beside the chain's own checks, clone at
``004481d``, views not yet committed) ended::

    figures: ... cell_area_um2=2.4758e+06 wire_length_um=8.5046e+06 power_mw=36.993 period_ns=8.47
             setup_slack_ns=0.105 hold_slack_ns=0.019234 ...
    SIGNOFF FAIL sce (not signed off): 28 passed; failed: rebuilt;
             not applicable: lock, frozen, levels, faults, record

The one failure, ``rebuilt``, compared the views built from r13 with the
committed views of release 1.1 (0 of 9 equal), as it must before the views
are committed. Every other check passed, the goals among them (5 of 5):
power_mw 36.993 mW against 40.9 mW, and cell_area_um2 2,475,832 um2
against 2,480,000 um2 (4,168 um2 to spare). The worst path of each mode and
corner is in ``r13_paths.txt``, and the layout and the placement by unit in
``r13_final.png`` and ``r13_units.png``.

4. Against release 1.1 and r12
==============================

Power by group (sign-off's instance table, ``scripts/power_groups.py
--cells`` on the cell list of each final database; r10's from the w01
rebuild, byte for byte r10's database) and the cell area of each group:

======================================  ==============  ==============  ==============  ===========  ===========  ===========
Group                                   r10 cells, mW   r12 cells, mW   r13 cells, mW   r10 um2      r12 um2      r13 um2
======================================  ==============  ==============  ==============  ===========  ===========  ===========
clock tree buffers and inverters        6,855  27.449   5,426  17.765   5,406  16.417   257,656      169,251      165,014
clock gates                             339    0.636    339    0.620    339    0.619    10,456       10,456       10,456
registers                               20,615 17.494   20,615 17.265   20,615 17.332   1,309,449    1,309,454    1,309,425
SRAM macros (sign-off's table)          8      0.025    8      0.025    8      0.025    (1,200,819)  (1,200,819)  (1,200,819)
logic                                   66,640 1.158    66,640 1.174    66,640 1.179    750,454      750,461      750,670
data buffers and inverters              23,140 0.812    24,239 0.788    23,728 0.818    245,058      237,476      212,677
tie and diode cells                     .      0.000    .      0.000    4,620  0.000    36,894       19,525       27,590
SRAM accesses (counted, macro_mw)       .      0.603    .      0.603    .      0.603    .            .            .
total (power_mw; cell_area_um2)                48.18           38.24           36.99    2,609,967    2,496,623    2,475,832
======================================  ==============  ==============  ==============  ===========  ===========  ===========

The clock tree cells of r13 are 2,069 buf_16 (6.497 mW), 2,564 buf_8
(5.213 mW), 675 buf_4 (4.491 mW) and 98 buf_2 (0.216 mW). The tie and
diode cells of r13 are 1,346 tie cells (9,769 um2; r12 345) and 3,274
antenna diodes (17,821 um2; r12 3,127); 2,125 hold delay cells
(sg13g2_dlygate4sd3_1, 34,700 um2) are among the data buffers (r12 2,867,
46,817 um2).

=========================================  ==================  ==================  ==================
Figure                                     r10 (release 1.1)   r12                 r13 (release 1.2)
=========================================  ==================  ==================  ==================
power_mw, workload, typical, SRAM          48.18               38.24               36.99
accesses counted
cell area (um2) / utilisation              2,609,967 / 59.98%  2,496,623 / 58.20%  2,475,832 / 57.87%
setup WNS at slow, functional / shift      +0.094 / +17.578    +0.123 / +14.103    +0.105 / +10.444
(ns), TNS                                  TNS 0               TNS 0               TNS 0
setup WNS, functional, typical / fast      +3.212 / +4.016     +3.176 / +3.926     +3.226 / +3.989
hold WNS, fast / typical / slow (ns)       +0.015 / +0.086     -0.0017 / +0.043    +0.0192 / +0.047
                                           / +0.134            / +0.079            / +0.054
mean register clock arrival at slow,       3.600 / 2.385       3.642 / 2.183       3.545 / 2.193
clk_pix / clk_host (ns)
same at typical / fast, clk_pix            2.360 / 1.661       .                   2.295 / 1.593
same at typical / fast, clk_host           1.613 / 1.151       .                   1.444 / 1.006
register clock spread / port skew (ns)     0.466 / 0.263       1.188 / 0.745       1.067 / 0.604
clock-pin slew at typical (ps)             121.1               301.0 (75 over)     117.5 (0 over)
slew, capacitance, fanout misses           0, 0, 0             9, 0, 0             0, 0, 0
IR drop VSS / VDD                          0.127% / 0.120%     0.098% / 0.085%     0.111% / 0.115%
wire length (um)                           8,521,871           8,509,611           8,504,614
fill-timing bound (grounded fill)          +0.078 ns           +0.113 ns           +0.043 ns
=========================================  ==================  ==================  ==================

The register clock spread is sign-off's ``clock_skew_ns``, which no limit
bounds, and the port skew is the shift mode's (limit 1.2 ns); in the
functional mode the port registers lie within 0.199 ns (clk_pix, limit
0.5) and 0.114 ns (clk_host, limit 0.6) of the mean at slow. Power fell by
11.19 mW (23.2%) from release 1.1, 11.03 mW of it in the clock tree, and
cell area by 134,135 um2 (5.1%), 92,642 um2 of it in the tree and 32,381
um2 in the data buffers.

The fill-timing bound (``make fill-timing``: the fill drawn as grounded
metal, an upper bound, since the fill floats) is +0.043 ns on
``gen_lane[0] square_part[72]`` (+0.105 ns without fill), against +0.078
ns in r10: no endpoint fails, and the bound passes.

5. Own checks of the chain
==========================

The chain's own checks ran on the r13 database beside its sign-off run
(``build/signoff_steps``). Their wall times and results are given in the
following table.

===================  ========  =========  ===================================================
Check                Wall      Result     Figures
===================  ========  =========  ===================================================
views                934 s     pass       LEF, six Liberty models, two SDC, netlists, SPEF
pin check            0 s       pass       126 signal pins in order and pitch, supply on
                                          TopMetal1, nothing on TopMetal2
pin check self-test  2 s       pass       both bad abstracts fail
floorplan            23 s      pass       52.62% at the floorplan, SRAM rows and halos
TopMetal2            9 s       pass       no shape
TopMetal2 self-test  2 s       pass
clock report         387 s     pass       every pin, corner and mode; clk_pix 3.619 ns and
                                          clk_host 2.222 ns mean insertion at slow
clock report         360 s     pass       both bad SDCs fail on their item
self-test
scan shift           165 s     pass       8 of 8 chains, 0 wrong bits
scan shift           180 s     pass       the broken chain fails (1,463 wrong bits)
self-test
four-state reset     120 s     pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           236 s     pass       A_DOUT 25.5 fF (55), input slew 0.177 ns (0.45),
                                          drivers within 31.9 um, diodes within 60 um
SRAM check           137 s     pass       the moved driver fails at 223.6 um
self-test
fill timing          394 s     pass       +0.043 ns with grounded fill (section 4)
fill timing          1 s       pass       fails on the r06 log, passes on its positive copy
self-test
strict antenna deck  2,471 s   pass       4 gates marked, worst ratio 200.6, none over 220
strict antenna       1 s       pass       the r02 report (2 gates over 220) and a report
self-test                                 without an items section fail
cross-kit            64 s      pass       484 words identical in value, clk_pix cycle and
                                          clk_host cycle, at 8.47 and 12.5 ns
cross-kit self-test  25 s      pass       the late SRAM wrapper fails the comparison
activity             32 s      pass       the workload's SRAM accesses and gate openings
power census         205 s     pass       groups equal to section 4 (36.390 mW before the
                                          counted SRAM accesses)
===================  ========  =========  ===================================================

The chain ran from 14:42 to 20:10 (5 h 28 min) and reported 22 steps
passed and 1 failed, its sign-off step, whose only failure was
``rebuilt`` before the views were committed (section 3). The own checks
after the layout took from 18:52 to 20:10, most of it the strict antenna
deck (41 min) beside the sign-off and release runs.

6. Release 1.2
==============

The r13 views were committed at ``e45216b`` (``make views-update``
content: the LEF, six Liberty models and two SDC), with no other change,
and the clone of r13 was brought to that commit. ``signoff run
signoff/sce.toml --release -j 10 --out build/signoff/sce_release`` on the
r13 build (run r13r, 19:25 to 19:58, beside the chain's own checks) ended::

    figures: ... cell_area_um2=2.4758e+06 wire_length_um=8.5046e+06 power_mw=36.993 period_ns=8.47
             setup_slack_ns=0.105 hold_slack_ns=0.019234 ...
    SIGNOFF PASS sce: 30 passed; not applicable: lock, frozen, levels, faults

with rebuilt 9 of 9 and goals 5 of 5. Its record check (17 of 17) compared
the figures with the clone's ``runs/signoff.csv``, which the chain's own
``--record`` run r13s had written from the same build, so it compared r13
with itself. That record, with the same figures, is committed with this
document; release 1.1's record (r10s) stays in the history. The lock
was not applicable because the clone lay outside the project folder, as
in r11; ``signoff lock`` passes in the project's checkout and in CI.

Release 1.2 is commit ``e45216b`` with the r13 build. The files that its
figures belong to, by sha256, are given below (``sha256sum``). The
committed views in views/ equal the built ones, and the views' GDS equals
``6_final.gds``.

::

    b678da8cbd483d24f485739c5901bfedbe1fd20fc669ae3449de90ac58d0d16e  6_final.gds (= views sce.gds)
    3a38f701087d681c80987fb000706184798f87f22176be24cea469cf7ca73e18  6_final.odb
    fe1e89a3457534da60cc4dc098fd2e6a2176948a7abba29a4b4fa385aab832ba  1_2_yosys.v (synthesized netlist)
    7ccf7eb589dc27bb88353266f365ed3e4ab07aacbcfe9e1823c7618ed73c8b3a  sce.v (final netlist)
    d442588c0498f815c617edd7da2ff4413c970359fae4c4b5b13ceaab8ffbf88e  sce_pg.v
    91b9718e838dd6fd861cf70eed14d8b36d73e36062dcf20c8e47cb86384cdf97  sce.lef
    2b1966aa2a979fdde5cc18f68040ef372d2cf25823a1483229f5ccc7a5359a30  sce_func_slow_1p08V_125C.lib
    bd4a539598ada8e0a101139da27b5b9a81fb3364a687d49c839f02573cb9d376  sce_func_typ_1p20V_25C.lib
    6212c0aa747f70a10ce87932867f660a5f0baad7ebc0a68a54ec5f105e786242  sce_func_fast_1p32V_m40C.lib
    76d8c286242f925465ff4c596dd5233643f470c5d4bbffd4633daa51ddc49bca  sce_shift_slow_1p08V_125C.lib
    0fea7060d55fee1e484ab587fbbbd26a0c0d31246b2d145b0408e0a5871640ae  sce_shift_typ_1p20V_25C.lib
    3d5d79603aa3db804bc7f931f5bf559d6a5cb6f2b12739fed0b85b1107f2cbd7  sce_shift_fast_1p32V_m40C.lib
    a09f1212af9f2b7ded60bd1b16fbb3f645d969d1261514ad8195634c939044cd  sce_slow_1p08V_125C.spef
    bff378dba75e5aa4602599dfe945c1a1c62ea5cfd5f1af5ca20d8ce29ccfcef1  sce_typ_1p20V_25C.spef
    068149a3e374fb03ddab30207f7a0078a3354d75ddcf3059408e5c2470cc5e99  sce_fast_1p32V_m40C.spef
    a192282233aa585da377798be446fa850a2a9383f4012a08e5140470856c83dd  sce_func.sdc
    51020be1ec122e59ed7c35fe67c2f7f4af3dc4f53c82460fdedda8c350ebff4a  sce_shift.sdc

At ``e45216b``, ``make sky130`` gave the sky130 reference 81,368 cells
(20,721 flops) and -1.036 ns at ss_100C_1v60, the figures of run k03, and
the chain's ``make crosskit`` step ran at the same commit (the clone was
brought to ``e45216b`` before the step began): 484 words identical in
value, clk_pix cycle and clk_host cycle, at 8.47 and 12.5 ns.
``make views-compare`` on the r13 build (after r13r, 3 jobs) passed: the
hand-off SDC against the project's in each mode and corner, 30 port slacks
equal in the standalone comparison. The models' optimism with 5% derates
(``scripts/views_margin.py``): inputs 0.237 / 0.151 / 0.103 ns setup and
0.231 / 0.146 / 0.100 ns hold at slow / typical / fast, outputs 0.001 ns,
resets 2.380 (func) to 3.837 (shift) ns at slow (doc/integration.rst,
section 10.1; release 1.1: 0.269, 0.219 and 3.751 ns at slow).

7. Trials after the layout of r13
=================================

Three trials ran beside r13 (3 threads each, from copies of databases,
no committed flow input changed). Their flow changes are in
``a3_flow.patch``; they are not in the flow of release 1.2, which r13
built without them.

- t15, a fourth repair round. r12's third round repaired hold to +0.030 ns
  on its estimate, and sign-off found -0.0017 ns, since that round's changes
  are not extracted again before fill. On r12's ``5_4_eco.odb``, a fourth
  round of ``flow/eco.tcl`` (no slow-driver sizing) extracted setup +0.123
  ns and hold -0.002 ns (sign-off's miss) and 10 slew, capacitance and
  fanout misses, repaired hold to +0.030 ns on its estimate, and routed 22
  nets again (46 min). Its own extraction then read setup +0.125 ns and
  hold +0.004 ns; the 9 misses left are r12's shared SRAM ties, which the
  flow of r13 no longer draws. In r13 the third round extracted +0.023 ns
  of hold and repaired two fanout misses, so its unextracted changes were
  small; sign-off found +0.0192 ns.
- t16, SRAM ties shared among neighbouring pins. In r13 every tied SRAM
  pin keeps a tie cell and an antenna diode of its own: 1,144 tie cells
  (8,303 um2) and 1,144 diodes (6,227 um2). With the tied pins of each
  SRAM taken in the order of their places along its edge, up to eight pins
  within 40 um on one tie and one diode a net, r13's flow from r12's
  synthesis gave 152 tie cells and 1,280 SRAM diodes (against 2,272), and
  at global route 2,441,600 um2 (r13: 2,469,589) with no slew miss on a
  tied pin; the committed patch takes seven pins a group, so that with the
  diode a net has eight loads (168 tie cells and 1,304 diodes in the
  placement of a CI run). The power recovery then made 30,709 um2 of cells
  smaller (r13: 15,756 um2), and the antenna passes that follow it put
  sg13g2_buf_1 fanout buffers on a critical net: setup at the end of the
  stage was -1.966 ns, TNS -63.7 ns (gen_lane[1] cosine[4] to
  cos_y_part[20]), against -0.169 ns right after the recovery.
  repair_design does not time the buffers that it adds.
- t17, t16's clock tree database with a setup repair (``repair_timing
  -setup``, placement estimate) in each antenna pass of
  ``flow/antenna.tcl``: the passes went from -0.666, -0.736 and -0.823 ns
  to +0.022, +0.022 and -0.033 ns, and the stage ended at -0.222 ns, TNS
  -4.81 ns, hold +0.038 ns, no overflow, no slew, capacitance or fanout
  miss, 2,441,740 um2. With r13's growth after global route (6,243 um2),
  such a layout would end near 2,448,000 um2.

The r13 chain shows the same risk in a milder form: its recovery stopped
early, and its antenna passes added 96 buffers without a setup repair, but
its stage ended at -0.177 ns. A CI run of the patched flow (clean clone,
empty HOME, 17:59 to 18:33) passed 19 of 19 steps.

8. Open
=======

- The kit's extra DRC rules have not run on the r13 GDS (about 2 h 50 min
  on 3 jobs, and not beside a sign-off run for memory); the own pending
  row ``own:drc_extra:r13`` holds it.
- The flow of release 1.2 leaves the last repair round's changes timed on
  their estimate only, adds untimed fanout buffers in the antenna passes
  after the power recovery, and gives every tied SRAM pin a tie cell and a
  diode of its own (section 7, ``a3_flow.patch``, not in the flow). r13
  itself passed with +0.019 ns of hold at fast and -0.177 ns at the end of
  its global route stage.
- The register clock spread of the sized tree is 1.067 ns at slow (0.466 ns
  in release 1.1), with 1,815 hold buffers at the clock tree stage. No
  limit binds the spread, and the port skew passes.
- The fill-timing bound is +0.043 ns, against +0.078 ns in release 1.1;
  neither extraction sees the fill.
- Sign-off's power check gives each SRAM macro 3.2 uW from its instance
  table in r13 too (0.025 mW for the eight); the ``tool:`` row stays, and
  the configuration adds the 0.603 mW counted from the workload's
  accesses.
