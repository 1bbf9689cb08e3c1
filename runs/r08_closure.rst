.. ===========================================================================
.. r08_closure.rst    Closure run r08 and its restart from the third repair round (r09)
.. ===========================================================================

========================================================================
Runs r08 and r09: closure run, and its restart from a third repair round
========================================================================

Run r08 is ``make signoff`` on a fresh clone of commit ``8886ec3``, with
build/ linked to an empty folder and 12 threads in every flow stage,
started at 20:50. It carries the third attempt at the fill-timing bound
(section 1). Its sign-off, run on its build with its views committed
(run r08r, ``signoff run --release`` at ``37a10c2``), failed on one setup
endpoint, -0.066 ns at slow. The flow then got a third repair round
(commit ``a62d210``), and run r09 restarted r08's build from that stage:
the stages before it are r08's by construction (section 3). The sign-off
of the r09 chain, ``signoff run --record`` beside the own checks with the
r09 views committed (commit ``e00369f``, run r09s), and the release run on
the same build (run r09r) give the closure verdict (sections 4 and 7).
1. Change before the run
========================

The fill-timing bound of r07 failed on the ``u_window_state`` paths to
``pick_entry``: their nets had lost the fill on three layers, but they ran
through fanout buffers and gates that slew 0.45 to 0.71 ns at slow, so each
small load change cost 15 to 39 ps (``r07_closure.rst``, section 5). The
third attempt works at that cause. In each round of the routed repair
(``flow/eco.tcl``, commit ``8886ec3``), drivers on paths within 0.6 ns of
failing (the reach of the fill keepout) whose output slews more than
0.35 ns at slow take the next larger size of their cell before the setup
repair: buffers and inverters size 4, 8 or 16, other cells twice their size
where the library has it. SRAM pin cells (FIRM) and dont_touch cells keep
their size. A round with such drivers is not skipped.

Trials on the r07 database before the run (4 and 3 threads):

- e01: the sizes changed in a timing session with r07's own final
  parasitics, without routing (516 cells on the final database, the
  threshold at 0.35 ns): setup at slow in the functional mode +0.041 ->
  +0.094 ns without fill, -0.228 -> +0.061 ns with grounded fill, TNS 0.
  With the slew threshold at 0.25, 0.30, 0.35 and 0.45 ns, 2,077, 1,457,
  1,067 and 578 drivers qualified (of them only cells with a larger size
  in the library change).
- e01r: repair round 1 of the new script on r07's ``5_route.odb`` (3
  threads): 335 slow drivers found on the extraction, 352 made larger
  after repair_design (164 buf_1 to buf_4, 65 sdfrbpq_1 to sdfrbpq_2, 26
  a21oi_1 to a21oi_2, 22 buf_2 to buf_4, 21 inv_1 to inv_4, the rest
  gates), repair estimate +0.077 ns, hold +0.030 ns; 1,205 nets routed
  again, 0 markers after the router's fifth pass. It was stopped in its
  antenna passes, to free the cores for the extra DRC rules on the r07
  GDS.

2. Run r08
==========

Synthesis gave the netlist of r05 and r07, and ``5_route.odb`` is byte
for byte that of r07 (equal md5), so every stage up to detailed routing
repeats r07's. Round 1 of the routed repair then did what trial e01r had
done on the same database. The wall times of the stages (12 threads,
``build/signoff_steps/stage_times.txt``) and their results are given in
the following table.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
synthesis                3 min 14   112,713 cells, 91,386 logic cells, 20,721 flops
floorplan and grid       21 s
global placement         6 min 20
scan, resize, detailed   2 min 45
placement
clock tree and repair    6 min 22
global route             10 min 51  overflow 0
detailed route           59 min 2   0 markers after the router's diode passes
repair round 1           26 min 32  extracted -0.822 ns, TNS -11.31 ns, hold
                                    -0.038 ns, 10 slew, capacitance and fanout
                                    misses, 335 slow drivers; 352 cells made
                                    larger, 21 + 9 buffers, 84 hold buffers, 6
                                    resized, 7 pin swaps, 11 diodes; 1,205 nets
                                    routed again; estimate +0.077 ns
repair round 2           27 min 4   extracted +0.019 ns, TNS 0, hold -0.030 ns,
                                    2 misses, 65 slow drivers; 61 cells made
                                    larger, 14 + 9 buffers, 7 hold buffers, 2
                                    resized, 6 pin swaps, 4 diodes; 236 nets
                                    routed again; estimate +0.073 ns
fill                     2 min 49   53,556 shapes removed by the keepout (2,746
                                    nets under 0.6 ns; r07: 112,498 and 4,796)
final report, GDS        6 min 55
views                    12 min 35  ``make views``, 6 jobs
=======================  =========  ===============================================

The layout took 2 h 32 min (9,144 s) and the views 13 min. Sign-off with
the r08 views committed (commit ``37a10c2``, run r08r, ``signoff run -j 8
--release`` from a second clone, 32 min) ended::

    SIGNOFF FAIL sce (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

``slack`` failed on one of 42,667 endpoints at slow in the functional
mode: -0.066 ns from ``gen_lane[0] sine[4]`` to ``sin_x_part[64]``. Every
other check passed, among them DRC (590 rules), LVS (354,903 instances),
IR drop (0.127%), clocks (16 of 16), electrical (19 of 19) and record (17
of 17 within the r07 record's tolerance); hold at fast was +0.015 ns,
setup at typical and fast +3.180 and +4.016 ns. The path's last gate, an
``a22oi_1`` that has no larger size in the library, drives 56 fF at 0.75
ns of slew into a buf_8 (``place38400``), and round 2 had made other
buffers on the path larger. Round 2's estimate had been +0.073 ns; each
round's changes are timed only by the next round's extraction.

The chain's own sign-off run (``--record`` with the r07 views) was stopped
by hand once the r08 views were built, since its ``rebuilt`` check could
only fail on the r07 views, and r08r was run in its place. The chain's
own checks all passed except fill timing: with grounded fill -0.1345 ns on
that endpoint alone (-0.066 ns without fill); the ``pick_entry`` paths of
r07 no longer appear among the ten worst (the next endpoint,
``cross_high[20]``, +0.057 ns with fill). The strict antenna deck passed
(worst ratio 200.5, 4 gates, 31 min). The chain ran from 20:50 to 00:35.

3. The third repair round and run r09
=====================================

Commit ``a62d210`` adds a third round to the routed repair: it extracts
round 2's wires and repairs what they show, without the slow-driver
sizing (``SCE_ECO_SLOW_DRIVERS=0``), so that the last changes are the
repair's own few; the fill keepout reads its extraction. Rounds 1 and 2
are unchanged, except that round 2 now writes ``5_4_eco_2.odb``.

Run r09 restarted r08's build from that stage, at 12 threads, in a copy
of it (``/var/cache`` folders, hard links to the files that no later
stage writes): the checkout of r08 was brought to ``a62d210``, r08's
round-2 database ``5_4_eco.odb`` became ``5_4_eco_2.odb`` (the file's
name is not in its content), and ``make final`` then ran round 3, fill,
report and GDS only (``make -n final`` listed those steps and no other).
A fresh clone of ``a62d210`` gives the same stages before round 3, since
their scripts and inputs are those of r08 and rounds 1 and 2 run with the
sizing on as in r08. The restart's stages, which ran beside r08r and the
end of the r08 chain, are given in the following table.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
repair round 3           19 min 39  extracted -0.066 ns, TNS -0.066 ns, hold
                                    +0.015 ns, 2 setup endpoints; 2 resized (1
                                    buf_4 to buf_8 on the failing path), 5 pin
                                    swaps; 14 nets routed again, 0 markers;
                                    estimate +0.109 ns
fill                     2 min 37   52,993 shapes removed by the keepout (2,679
                                    nets)
final report, GDS        7 min 34
views                    12 min 5   ``make views``, 6 jobs
=======================  =========  ===============================================

Round 3 found the failing endpoint and mended part of it: sign-off then
read +0.010 ns there (section 4), against the round's estimate of +0.109
ns. The r09 views were committed (``e00369f``), and ``make signoff`` was
run in the r09 checkout at that commit: its build and views steps found
nothing to do (1 s and 0 s), and it ran sign-off beside the own checks.

4. Sign-off (r09s)
==================

``signoff run signoff/sce.toml -j 10 --record`` ran in the r09 chain
(``scripts/signoff.sh``) beside the own checks, on the r09 build at commit
``e00369f`` (r09 views committed). It ended::

    SIGNOFF PASS sce: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable there because the r09 checkout lies in a folder
without the locked limits beside it; the release run (section 7), from a
clone beside them, compared the lock (2 of 2). ``rebuilt`` passed 9 of 9
with the committed views, and the run wrote the record
(``runs/signoff.csv``, commit ``c1529fa``). It took 27 min 33 s on 10
jobs. Its figures are given in the following table, with those of r07s and
r08r.

==========================================  ================  ================  ================
Figure                                      r07s              r08r              r09s
==========================================  ================  ================  ================
setup WNS, func, slow (ns)                  +0.041            **-0.066**        +0.010
setup WNS, func, typical / fast (ns)        +3.240 / +4.002   +3.180 / +4.016   +3.209 / +4.015
setup WNS, shift, slow (ns)                 +17.585           +17.585           +17.585
setup TNS, both modes, every corner         0                 -0.066 (func      0
                                                              slow)
hold WNS, fast / typical / slow (ns)        +0.017 / +0.087   +0.015 / +0.087   +0.017 / +0.085
                                            / +0.135          / +0.140          / +0.140
slew, capacitance, fanout misses            0, 0, 0           0, 0, 0           0, 0, 0 (worst
                                                                                288 fF for 300,
                                                                                fanout 8 for 8)
clock-pin slew at typical (ps)              121.1             121.1             121.1
clock checks                                16 of 16          16 of 16          16 of 16
mean register clock arrival at slow,        3.601 / 2.387     3.601 / 2.386     3.601 / 2.386
clk_pix / clk_host (ns)
register clock spread / port skew (ns)      0.465 / 0.262     0.465 / 0.262     0.465 / 0.263
IR drop VSS / VDD                           0.127% / 0.121%   0.127% / 0.121%   0.127% / 0.121%
DRC (590 rules, extra rules left out)       clean             clean             clean
LVS                                         clean             clean             clean: 354,905
                                                                                instances,
                                                                                120,852 nets,
                                                                                128 ports
power, workload, typical (mW)               47.57             47.58             47.58
cell area (um2) / utilisation               2,607,100 /       2,609,294 /       2,609,305 /
                                            59.94%            59.97%            59.97%
wire length (um)                            8,521,050         8,522,025         8,522,128
==========================================  ================  ================  ================

The worst setup path at slow is the lane path of r08, now at +0.010 ns;
the worst hold path at fast ends on a lane register's scan input, as in
r07. The worst path of each mode and corner is in ``r09_paths.txt``
(``scripts/path_excerpt.py`` on r09s's timing reports). The layout and the
placement by unit are in ``r09_final.png`` and ``r09_units.png``.

5. Fill and its timing (r09)
============================

The keepout removed 52,993 fill shapes within 1.5 um of 2,679 nets (1,762
of them on three layers), half of r07's 112,498 around 4,796 nets, since
fewer paths lie within 0.6 ns of failing. The fill left in the block, as
the fill stage counts it from its own shapes, is given in the following
table in per cent of the core area (5,352.48 x 1,186.92 um).

=========  ===========  ============  ======================
Layer      Fill shapes  Fill density  Removed by the keepout
                        (core)        (per cent of the die)
=========  ===========  ============  ======================
Metal1     224,948      8.22%         0.11
Metal2     384,912      21.96%        0.64
Metal3     283,751      18.89%        0.58
Metal4     305,974      25.36%        1.18
Metal5     324,934      31.23%        0.45
TopMetal1  50,525       39.76%        0.76
TopMetal2  none         none          .
=========  ===========  ============  ======================

``make fill-timing`` (the fill drawn as grounded metal, the upper bound)
FAILS on the r09 database: setup at slow in the functional mode is
+0.010 ns without fill and **-0.057 ns** with it, TNS -0.057 ns, one
failing endpoint, ``gen_lane[0] sin_x_part[64]`` (``r09_fill_timing.txt``).
The next endpoints keep +0.073 ns (``cross_high[20]``) and +0.077 ns
(``square_part[72]``) with fill. The ``u_window_state`` paths that failed
in r07 by up to 0.228 ns are no longer among the ten worst.

This is the third attempt, and the class stays open with its best figure
(own pending row ``own:fill_timing``). The three attempts and their
results are given in the following table.

=======  ============================================  ===========  ===========  ===============
Run      Attempt                                       No fill      With fill    Endpoints
                                                                                 failing
=======  ============================================  ===========  ===========  ===============
r06      keepout on the wire's layer, nets of paths    +0.035       -0.273       15
         within 0.4 ns
r07      keepout by driver slack on three layers,      +0.041       -0.228       5
         0.1 ns repair margin
r08      slow drivers near failing made larger         -0.066       -0.134       1
r09      r08 and a third repair round                  +0.010       **-0.057**   1
=======  ============================================  ===========  ===========  ===============

What limits it is one net: the last gate of the path, ``_39239_``, is an
``a22oi_1``, which has no larger size in the library, so the slow-driver
sizing cannot take it; it drives 56 fF at 0.75 ns of slew into the buf_8
``place38400`` 292 um away (125 um across, 166 um up, beside the
register it drives), and the repair's rebuffering of the
path's nets fails (RSZ-0075, seven times in round 3). At that slew the fill's
few fF on the net cost 0.07 ns. The next attempt is a buffer beside that
driver (or the buf_8 moved to it) by a scripted ECO on the routed
database, or a repair that rebuffers nets whose driver has no larger size.

6. Own checks of the chain (r09)
================================

The own checks ran in ``scripts/signoff.sh`` on the r09 database, one
after the other, beside sign-off (4 threads each where they take threads).
Their results and wall times (``build/signoff_steps/times.txt``) are
given in the following table.

===================  ========  =========  ===================================================
Step                 Wall      Result     Figures
===================  ========  =========  ===================================================
pins                 1 s       pass       126 signal pins as listed, nothing on TopMetal2
pins self-test       1 s       pass       both bad inputs fail
floorplan            18 s      pass       utilisation at the floorplan 52.78%, 8 macros
TopMetal2            6 s       pass       0 TopMetal2 shapes
TopMetal2 self-test  2 s       pass
clock report         273 s     pass       every pin, corner and mode; clk_pix 3.681 ns mean
                                          insertion at slow (spread 0.521 ns from the
                                          tree's own report), clk_host 2.413 ns (0.324 ns);
                                          worst clock-pin slew 149.8 ps at slow
clock report         260 s     pass       both bad SDCs fail on their item
self-test
scan shift           94 s      pass       8 of 8 chains, 0 wrong bits
scan shift           109 s     pass
self-test
four-state reset     96 s      pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           204 s     pass       A_DOUT 25.6 fF (55), input slew 0.160 ns (0.45),
                                          drivers within 31.2 um, diodes within 60 um
SRAM check           129 s     pass       the moved driver fails at 222.9 um
self-test
fill timing          330 s     FAIL       -0.057 ns with grounded fill (section 5)
fill timing          1 s       pass       fails on the r06 log, passes on its positive copy
self-test
strict antenna deck  2,127 s   pass       4 gates marked, worst ratio 200.5, none over 220
strict antenna       1 s       pass
self-test
cross-kit            53 s      pass       484 words identical in value and cycle
cross-kit self-test  22 s      pass
===================  ========  =========  ===================================================

The chain reported 20 steps passed and 1 failed (fill timing). It ran from
00:34 to 01:35, 1 h 1 min, most of it the strict antenna deck (35 min),
with sign-off (27 min 33 s) beside the own checks.

7. Release run (r09r)
=====================

``signoff run signoff/sce.toml -j 8 --release`` ran on the same build from
a clone at commit ``c1529fa``, which adds the record of r09s
(``runs/signoff.csv``) to ``e00369f``; a release compares its figures with
that record. It ended::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, levels, faults

with the figures of r09s (``record``: 17 of 17 within the record's
tolerance; every figure of the two reports equal but the RTL simulation's
run time), and ``lock`` compared (2 of 2). It took 32 min on 8 jobs
(01:01 to 01:33). As in r07s, the equivalence check notes that 225 of
64,752 compare points (lane ``cos_x_part`` bits) rest on 20,000 random
cycles and not on a proof.

The files of the r09 build that the figures belong to, by sha256, are given
below (``sha256sum``). The committed views in views/ equal the built ones.

::

    7ddabcc86da7715ca0fbe97573e2edad24645a58eff26209f06c7bc7ee16c9b7  6_final.gds (= views sce.gds)
    a3bfa4f51769c839d2b51e83193e569c65338f6eed692661d1fded07bc8abb8e  6_final.odb
    fe1e89a3457534da60cc4dc098fd2e6a2176948a7abba29a4b4fa385aab832ba  1_2_yosys.v (synthesized netlist)
    4e40544f46a7af2ecf12cee5e890997a95ef8b6d696fb33781e002cd4e11e2ba  sce.v (final netlist)
    912b0676017548bcbba2f2c92c8fa6d482f3b43a7ac474e1e698934d3be75b64  sce_pg.v
    396d313823d77f718dd47be01b2df6278d46fa8d79ffa9236f2f4ca192fcd47c  sce.lef
    9ec7acd1426e06f6bf7a9f8f1c1d164fca2b2e2e855ceb5b0607fcb69c8457dd  sce_func_slow_1p08V_125C.lib
    616f32dd3be134141916f9d1836648572dc74d20203ea63ec7b30f8e303526df  sce_func_typ_1p20V_25C.lib
    765dd1a364beceb1f94edbf275beda86bc5c980529a7c5ebc02c498d8a424105  sce_func_fast_1p32V_m40C.lib
    dcb66139d47d2464e3a5c1b8b0f842da6cf1fe521e77828a7deb0fabbd7df409  sce_shift_slow_1p08V_125C.lib
    f02dd6dadd5bd8317eeb3d7313c9f1ff91461dd20cdf73757e6409fe2a3d2008  sce_shift_typ_1p20V_25C.lib
    486353ad224e5987b93299953ee7b12131de700d7a9ec7be89cd6ebb259f45c5  sce_shift_fast_1p32V_m40C.lib
    65d8e408fbe9581bef6084d2d476427d503c906500e6a9b3bfbf7d1a16aa256a  sce_slow_1p08V_125C.spef
    8473e99a37af7fe2f140219c732cbab626a029582e9702c30bb52bfc12948152  sce_typ_1p20V_25C.spef
    658155f02d98166ff285c1627f3e7e0549bc66f4d470a670fbe3775ec9a54d39  sce_fast_1p32V_m40C.spef
    6347a9f4fc58fc4b52ff3a7f6224c7e83d9eae52bc3099322df081bbd86c0d14  sce_func.sdc
    1d4797bd133465cdc7be5365d7e6801ad557d8d05de3f3e2a78b0ffb2d8a8fc5  sce_shift.sdc

Release 1.0 is commit ``c1529fa`` with the r09 build: sign-off passes,
and the fill-timing bound (section 5) and the extra DRC rules on this GDS
(section 8) stay open. At ``c1529fa``, ``make sky130`` gave the sky130
reference 81,368 cells (20,721 flops) and -1.036 ns at ss_100C_1v60 (the
figures of run k03), and ``make crosskit`` passed: 484 words identical in
value, clk_pix cycle and clk_host cycle.
On the same build, ``make views-compare`` passed (the hand-off SDC against
the project's in each mode and corner), and the models' optimism with 5%
derates (``scripts/views_margin.py``) is that of r07 within 1 ps: inputs
0.270 / 0.167 / 0.107 ns setup and 0.219 / 0.142 / 0.101 ns hold at slow /
typical / fast, outputs 0.001 ns, resets 2.392 (func) to 3.752 (shift) ns
at slow (doc/integration.rst, section 10.1).

8. Extra DRC rules
==================

``signoff run signoff/sce_drc_extra.toml --only drc -j 3`` ran on the r07
GDS (checkout at ``5ca9995``) from 21:28 to 23:33, on 3 cores beside the
layout stages of r08 and with no sign-off run beside it (sampled every 30
s, its processes held up to about 21 GB together). It passed: 862 KLayout rules (the main
decks and the six extra decks), 0 markers, 7,477 s, the longest deck 1 h
58 min (``r07_drc_extra.txt``). It has not run on the r09 GDS: it cannot
run beside a full sign-off run for want of memory, and the two hours that
it takes alone were not left between the release run and this record. The r09 GDS comes from the same routed database as r07's; r09's
repair rounds resized 423 cells, added 159 and routed 1,455 nets again,
where r07's added 169 cells and routed 492 nets again. The own pending row
``own:drc_extra`` stays, now for the r09 GDS.

Added after the release record: the extra rules then ran on the r09 GDS
(sha256 ``7ddabcc8...ee16c9b7``, checkout at ``c1529fa``), from 02:38 to
05:01 on the next day, on 3 cores beside the layout stages of run r10. They
passed: 862 rules, 0 markers, 8,514 s, the longest deck 2 h 15 min
(``r09_drc_extra.txt``). The row ``own:drc_extra`` is removed.

9. Pending rows
===============

- Changed: ``own:fill_timing`` (the r09 figure, third attempt, section
  5) and ``own:drc_extra`` (section 8).
- Kept: the ``sce_sky130`` rows of the synthesized-only sky130 reference.
  They were tried again with signoff 1.6d (``--only
  placement,macros,grid,routing,antenna,slack`` on the reference build):
  the same faults (ZeroDivisionError on a die of area 0, no supply net,
  unplaced SRAMs, no routed net, RCX-0081).

10. Not run
===========

- The kit's density rules on any GDS of r08 or r09 (they judge a whole
  chip). The extra DRC rules on the r09 GDS ran later (section 8).
- The r08 chain's own sign-off run, stopped by hand (section 2); r08r ran
  in its place.
- The views were not used in a chip-level run.
