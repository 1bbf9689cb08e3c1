.. ===========================================================================
.. r10_closure.rst    Closure run r10: buffers beside slow drivers without a larger size
.. ===========================================================================

========================================================================
Run r10: closure run with the fourth fill-timing attempt
========================================================================

Run r10 is ``make signoff`` on a fresh clone of commit ``2329e79``, with
build/ linked to an empty folder and 12 threads in every flow stage,
started at 03:06. It carries the fourth attempt at the fill-timing bound
(section 1), and it is one run from an empty build/ to sign-off, with the
three repair rounds of the flow. Its views were committed (``8a7e560``)
and its sign-off was run as a release run on its build (run r10r,
section 4).

1. Change before the run
========================

The fill-timing bound of r09 failed on one endpoint, ``gen_lane[0]
sin_x_part[64]``, -0.057 ns with grounded fill: the path's last gate, the
``a22oi_1`` ``_39239_``, has no larger size in the library, drives 56 fF
at 0.78 ns of slew at slow into a buf_8 292 um away, and the repair's own
rebuffering failed there (RSZ-0075). In repair rounds 1 and 2
(``flow/eco.tcl``, ``unsized_slow_drivers`` and ``buffer_slow_drivers``,
commit ``2329e79``), after the slow-driver sizing, drivers on paths within
0.6 ns of failing that have no larger size and slew more than 0.6 ns at
slow get a buf_4 at their output pin, which then drives the net's loads.
The buffer stays only where the worst slack through the driver improves by
20 ps or more on the round's parasitics (the two changed nets estimated
from placement, the rest extracted); otherwise the driver is joined to its
net again and the buffer removed. Nets that are dont_touch, and cells that
are not PLACED (SRAM pin cells) or dont_touch, are left alone. Round 3 does
neither the sizing nor the buffering.

Trials before the run:

- e02 (``runs/e02_unsized_drivers.tcl``, a timing session on the r09
  final database with its fill-timing parasitics, no placement or
  routing): 360 drivers without a larger size lie on paths within 0.6 ns
  and slew over 0.35 ns, 82 of them over 0.6 ns; 81 were buffered, 1
  undone. Setup at slow in the functional mode went from +0.010 to +0.085
  ns without fill and from -0.057 to +0.073 ns with grounded fill, TNS 0.
  On the ``_39239_`` net alone the path went to +0.480 ns with grounded
  fill on that session's estimate.
- e02r: repair round 1 of commit ``2329e79`` on the routed r07 database
  (equal to r10's, 12 threads): 352 cells made larger as in r08, 38 of 39
  drivers buffered, estimate +0.106 ns, hold +0.030 ns, 1,266 nets to
  route again. It was stopped by hand in detailed routing, once its
  incremental global route had ended, to give the cores to this run.

2. Run r10
==========

Synthesis gave the netlist of r05 to r09 (``1_2_yosys.v`` equal, md5),
and ``5_1_grt.odb`` is byte for byte that of r07 to r09, so every stage up
to global routing repeats theirs; round 1 of the repair started from the
routed database of trial e02r and did what e02r had done up to its
incremental route. The wall times of the stages (12 threads,
``build/signoff_steps/stage_times.txt``) and their results are given in the
following table. Global placement and detailed routing ran beside the extra
DRC rules on the r09 GDS (3 cores, section 6), and took 2 and 15 minutes
longer than in r08.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
synthesis                3 min 46   112,713 cells, 91,413 without the synthesis
                                    buffers (91,386 with ties aside, sign-off's
                                    size check), 20,721 flops
floorplan and grid       25 s       utilisation at the floorplan 52.78%
global placement         8 min 22
scan, resize, detailed   3 min 29
placement
clock tree and repair    7 min 18
global route             13 min 2   overflow 0
detailed route           74 min 3   0 markers after the router's diode passes
repair round 1           34 min 8   extracted -0.822 ns, TNS -11.31 ns, hold
                                    -0.038 ns, 10 slew, capacitance and fanout
                                    misses, 335 slow drivers; 352 cells made
                                    larger, 38 buffers beside drivers without a
                                    larger size (39 tried, 1 undone), 21 + 4
                                    buffers, 84 hold buffers, 5 resized, 4 pin
                                    swaps, 9 diodes; 1,266 nets routed again, 0
                                    markers; estimate +0.106 ns, hold +0.030 ns
repair round 2           35 min 22  extracted +0.042 ns, TNS 0, hold -0.030 ns,
                                    58 slow drivers; 53 cells made larger, 20
                                    buffers beside drivers without a larger size
                                    (20 tried), 13 + 3 buffers, 8 hold buffers,
                                    2 resized, 2 pin swaps, 2 diodes; 239 nets
                                    routed again, 0 markers; estimate +0.103 ns,
                                    hold +0.031 ns
repair round 3           4 min 2    extracted +0.094 ns, TNS 0, hold +0.015 ns,
                                    no slew, capacitance or fanout miss:
                                    nothing to repair (no sizing or buffering
                                    in this round)
fill                     3 min 41   34,343 shapes removed by the keepout (1,802
                                    nets under 0.6 ns, 1,158 of them on three
                                    layers; r09: 52,993 and 2,679)
final report, GDS        8 min 46
views                    16 min 59  ``make views``, 6 jobs
=======================  =========  ===============================================

The layout took 3 h 16 min (11,784 s; 11,804 s for the chain's build
step) and the views 17 min. The repair rounds added 202 cells (58 buffers
beside slow drivers, 41 repair buffers, 92 hold buffers, 11 diodes) and
made 412 cells larger or resized (405 by the slow-driver sizing, 7 by
repair_timing); r09's rounds had added 159 and resized 423. Round 3
found nothing to repair, so the stage now ends with a round that finds no
setup, hold, slew, capacitance or fanout miss on the extraction of the
last changes. Round 2's estimate (+0.103 ns) was 0.009 ns above round 3's
extraction (+0.094 ns); in r08 and r09 the estimate had been about 0.1 ns
optimistic.

3. Sign-off
===========

Once the views were built, they were committed (commit ``8a7e560``) and
the chain's own sign-off run (``--record`` with the r09 views committed,
whose ``rebuilt`` check could only fail) was stopped by hand 2 min 36 s
in; its step is therefore listed as failed in ``build/signoff_steps``.
``signoff run signoff/sce.toml -j 8 --release`` then ran on the r10 build
from a second clone at ``8a7e560`` (run r10r, 06:42 to 07:21, beside the
chain's own checks). It ended::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, levels, faults

``lock`` compared 2 of 2, ``rebuilt`` 9 of 9 with the committed views,
and ``record`` 17 of 17 within the tolerance of the r09s record
(``runs/signoff.csv`` of ``c1529fa``; setup slack +0.094 against +0.010
ns, within 0.169 ns). ``signoff run --record`` on the same build and
commit (run r10s) then wrote the record of r10 (section 7). The figures of
r10r are given in the following table, with those of r09s.

==========================================  ================  ================
Figure                                      r09s              r10r
==========================================  ================  ================
setup WNS, func, slow (ns)                  +0.010            +0.094
setup WNS, func, typical / fast (ns)        +3.209 / +4.015   +3.212 / +4.016
setup WNS, shift, slow (ns)                 +17.585           +17.578
setup TNS, both modes, every corner         0                 0
hold WNS, fast / typical / slow (ns)        +0.017 / +0.085   +0.015 / +0.086
                                            / +0.140          / +0.134
slew, capacitance, fanout misses            0, 0, 0           0, 0, 0 (worst
                                                              288 fF for 300,
                                                              fanout 8 for 8)
clock-pin slew at typical (ps)              121.1             121.1 (0 of
                                                              20,615 over)
clock checks                                16 of 16          16 of 16
mean register clock arrival at slow,        3.601 / 2.386     3.600 / 2.385
clk_pix / clk_host (ns)
register clock spread / port skew (ns)      0.465 / 0.263     0.466 / 0.263
IR drop VSS / VDD                           0.127% / 0.121%   0.127% / 0.120%
DRC (590 rules, extra rules left out)       clean             clean
LVS                                         clean: 354,905    clean: 354,915
                                            instances         instances,
                                                              120,899 nets,
                                                              128 ports
antenna (sign-off)                          0 nets            0 nets
power, workload, typical (mW)               47.58             47.57
cell area (um2) / utilisation               2,609,305 /       2,609,967 /
                                            59.97%            59.98%
wire length (um)                            8,522,128         8,521,871
==========================================  ================  ================

The worst setup path at slow in the functional mode now ends on
``gen_lane[0] cross_high[20]`` (from ``side_residual[9]``); the lane path to
``sin_x_part[64]`` that bound r08 and r09 is no longer among the worst.
The worst hold path at fast ends on a lane register's scan input
(``axis_u[10]`` to ``axis_valid``), as in r07 and r09. The worst path of
each mode and corner is in ``r10_paths.txt`` (``scripts/path_excerpt.py``
on r10r's timing reports). The layout and the placement by unit are in
``r10_final.png`` and ``r10_units.png``. As in r07s and r09r, the
equivalence check notes that 225 of 64,752 compare points (lane
``cos_x_part`` bits) rest on 20,000 random cycles and not on a proof.

4. Fill and its timing
======================

The fill left in the block, as the fill stage counts it from its own
shapes, is given in the following table in per cent of the core area
(5,352.48 x 1,186.92 um).

=========  ===========  ============  ======================
Layer      Fill shapes  Fill density  Removed by the keepout
                        (core)        (per cent of the die)
=========  ===========  ============  ======================
Metal1     226,302      8.26%         0.06
Metal2     390,148      22.19%        0.42
Metal3     288,281      19.13%        0.35
Metal4     310,885      25.71%        0.82
Metal5     326,601      31.42%        0.28
TopMetal1  50,903       40.06%        0.47
TopMetal2  none         none          .
=========  ===========  ============  ======================

``make fill-timing`` (the fill drawn as grounded metal, the upper bound)
PASSES on the r10 database: setup at slow in the functional mode is
+0.094 ns without fill (equal to sign-off) and +0.078 ns with it, TNS 0,
no failing endpoint; the worst endpoint with fill is ``gen_lane[0]
cross_high[20]``, then ``square_part[72]`` (+0.082 ns)
(``r10_fill_timing.txt``). The fourth attempt closes the class. The
attempts and their results are given in the following table.

=======  ============================================  ===========  ===========  ===============
Run      Attempt                                       No fill      With fill    Endpoints
                                                                                 failing
=======  ============================================  ===========  ===========  ===============
r06      keepout on the wire's layer, nets of paths    +0.035       -0.273       15
         within 0.4 ns
r07      keepout by driver slack on three layers,      +0.041       -0.228       5
         0.1 ns repair margin
r08      slow drivers near failing made larger         -0.066       -0.134       1
r09      r08 and a third repair round                  +0.010       -0.057       1
r10      r09 and buffers beside slow drivers that      +0.094       **+0.078**   0
         have no larger size
=======  ============================================  ===========  ===========  ===============

The bound is an upper one: floating fill couples less than grounded fill,
and neither the flow's extraction nor sign-off's sees the fill at all.
The fill's cost on the worst endpoint is 0.016 ns here, against 0.067 ns on
the ``sin_x_part[64]`` path of r09, whose slow driver is now buffered.

5. Own checks of the chain
==========================

The own checks ran in ``scripts/signoff.sh`` on the r10 database, one
after the other, beside sign-off (4 threads each where they take threads).
Their results and wall times (``build/signoff_steps/times.txt``) are
given in the following table.

===================  ========  =========  ===================================================
Step                 Wall      Result     Figures
===================  ========  =========  ===================================================
pins                 1 s       pass       126 signal pins as listed, nothing on TopMetal2
pins self-test       1 s       pass       both bad inputs fail
floorplan            20 s      pass       utilisation at the floorplan 52.78%, 8 macros
TopMetal2            7 s       pass       0 TopMetal2 shapes
TopMetal2 self-test  2 s       pass
clock report         363 s     pass       every pin, corner and mode; clk_pix 3.680 ns mean
                                          insertion at slow, clk_host 2.412 ns; worst
                                          clock-pin slew 149.8 ps at slow; SRAM-input hold
                                          +0.118 ns or more at slow
clock report         346 s     pass       both bad SDCs fail on their item
self-test
scan shift           183 s     pass       8 of 8 chains, 0 wrong bits
scan shift           159 s     pass       the broken chain fails (1,463 wrong bits)
self-test
four-state reset     140 s     pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           252 s     pass       A_DOUT 25.6 fF (55), input slew 0.160 ns (0.45),
                                          drivers within 31.2 um, diodes within 60 um
SRAM check           155 s     pass       the moved driver fails at 222.9 um
self-test
fill timing          408 s     pass       +0.078 ns with grounded fill (section 4)
fill timing          1 s       pass       fails on the r06 log, passes on its positive copy
self-test
strict antenna deck  2,494 s   pass       4 gates marked, worst ratio 200.5, none over 220
strict antenna       0 s       pass
self-test
cross-kit            33 s      pass       484 words identical in value and cycle
cross-kit self-test  26 s      pass   
===================  ========  =========  ===================================================

The chain's ``signoff`` step is listed as failed, since it was stopped by
hand (section 3); the chain reported 20 steps passed and 1 failed (that
step). The own checks ran from 06:40 to 07:58, 1 h 18 min, most of it the
strict antenna deck (42 min, beside r10r and r10s). The chain ran from
03:06 to 07:58, 4 h 52 min.

6. Extra DRC rules
==================

``signoff run signoff/sce_drc_extra.toml --only drc -j 3`` ran on the r09
GDS of release 1.0 (sha256 ``7ddabcc8...ee16c9b7``, checkout at
``c1529fa``) from 02:38 to 05:01, on 3 cores beside r10's layout stages:
pass, 862 rules, 0 markers, 8,514 s (``r09_drc_extra.txt``). It has not
run on the r10 GDS: it takes about 2 h 20 min alone, cannot run beside a
full sign-off run for memory, and was not started once r10's sign-off
ended, since it could not end before this record. The r10 GDS comes from
the same routed database as those of r07 and r09, on which the rules
passed; it differs from them by the repair rounds (section 2). The own
pending row ``own:drc_extra:r10`` held it.

The same command ran on the r10 GDS (sha256 ``7ec8f975...6ab9306f``,
checkout at ``2329e79``) after this record, from 09:04 to 11:56 on the
next day, on 3 cores beside the layout of run r11 (the rebuild of commit
``fec74db``, ``r11_rebuild.rst``): pass, 862 rules, 0 markers, 10,279 s
(``r10_drc_extra.txt``). The longest part, extra0, took 9,768 s against
8,129 s on r09, and the largest memory of a part was 6.8 GB. The row
``own:drc_extra:r10`` is removed.

7. Release 1.1 and the record
=============================

``signoff run signoff/sce.toml -j 8 --record`` on the r10 build at commit
``8a7e560`` (run r10s, from the same clone as r10r, 07:22 to 07:58) ended::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults, record

with the figures of r10r (the same figures line), and wrote the record of
r10 to ``runs/signoff.csv``, committed on top of ``8a7e560`` with the
records and documents of this run; later release runs compare with it.

Release 1.1 is commit ``8a7e560`` with the r10 build. The files that its
figures belong to, by sha256, are given below (``sha256sum``). The
committed views in views/ equal the built ones, and the views' GDS equals
``6_final.gds``.

::

    7ec8f97599b14c7c3aa59b1b060065f5b8a10a586cd1b41a80a768fe6ab9306f  6_final.gds (= views sce.gds)
    2be2ed4f89fe6500d4f74cca800a5a9d2a7ff258ee287593d7f719d12895a6ae  6_final.odb
    fe1e89a3457534da60cc4dc098fd2e6a2176948a7abba29a4b4fa385aab832ba  1_2_yosys.v (synthesized netlist)
    ea22aac26065f0e13b0959404dfc7746b914e39248cc3b34577285fdcb5c750c  sce.v (final netlist)
    d33fa13c1383ae05cf927ebe61a01c3639c15309a780e8ea40c872072111955a  sce_pg.v
    1423a9ab99fd31d70995fc3376121615a659be4bba0049329910159e4a0123a8  sce.lef
    664b62a57034f65d458f9141e61e51f0d1d37c6ad26268ca3840d6c002eb28c5  sce_func_slow_1p08V_125C.lib
    ef82d2692a20ba8d15d8ad3094cfdde0dd5811548c45c009b1e27e31129ed134  sce_func_typ_1p20V_25C.lib
    2ef4483e6703de90755c1502d221d1106fb93b990fae9fbefaea5654d761591b  sce_func_fast_1p32V_m40C.lib
    ae1d0b8a51c3804b5ca7fa2551ed23ff14535f687eb50c78539bc4ff705f19c0  sce_shift_slow_1p08V_125C.lib
    814c73cd8000674c79392f72f5d2285f796c03bc6dd3fe3fcd29a80eb60e7647  sce_shift_typ_1p20V_25C.lib
    2c97aadd2c4ff78481cd4ee5ba8e6519e9f37de16d7a1b77d08c97d2b805ff83  sce_shift_fast_1p32V_m40C.lib
    1df2df228f0dbc2f19739ef812fd1a21510230e9e60d56fc4a509ade42792e21  sce_slow_1p08V_125C.spef
    4c4505e286a5101ef34778569dc8da1cd74f0a8f55d9d241660971b1dff3b689  sce_typ_1p20V_25C.spef
    6141bf4c54c80cc5c82c312f5f66e2d1793bfd8e1a35179e0d8366ba9add21fe  sce_fast_1p32V_m40C.spef
    8d10133ab08a6bfd2c4717e631426d08c2480fd94830667536cf86254ca57e84  sce_func.sdc
    08f4f77ecb2dffcc0a3de28ed7f28c34bd5c8e8b3e28485ef8c1fd47f32a99a2  sce_shift.sdc

At ``8a7e560``, ``make sky130`` gave the sky130 reference 81,368 cells
(20,721 flops) and -1.036 ns at ss_100C_1v60 (the figures of run k03),
and ``make crosskit`` passed: 484 words identical in value, clk_pix cycle
and clk_host cycle. On the r10 build, ``make views-compare`` passed (the
hand-off SDC against the project's in each mode and corner), and the
models' optimism with 5% derates (``scripts/views_margin.py``) is that of
r09 within 1 ps: inputs 0.269 / 0.167 / 0.107 ns setup and 0.219 / 0.142
/ 0.101 ns hold at slow / typical / fast, outputs 0.001 ns, resets 2.391
(func) to 3.751 (shift) ns at slow (doc/integration.rst, section 10.1).

8. Pending rows
===============

- Removed: ``own:fill_timing:setup/func/slow_1p08V_125C`` (nothing fails
  under it: the bound passes, section 4).
- Added: ``own:drc_extra:r10`` (section 6); removed once the extra rules
  had passed on the r10 GDS (section 6).
- Kept: the ``sce_sky130`` rows of the synthesized-only sky130 reference.
  They were tried again with signoff 1.6d on the r09 build (``--only
  placement,macros,grid,routing,antenna,slack``, -j 1, before the run):
  the same faults (ZeroDivisionError on a die of area 0, no supply net,
  unplaced SRAMs, no routed net, RCX-0081). Tried again on the r10 build
  after the record (same command, 11:57): the same faults, 0 passed.

9. Not run, and weaknesses
==========================

- The kit's density rules on any GDS of r10 (they judge a whole chip).
  The extra DRC rules ran after this record (section 6).
- The r10 chain's own sign-off run, stopped by hand (section 3); r10r and
  r10s ran in its place on the same build.
- Trial e02r was stopped in detailed routing; its round was repeated in
  full as round 1 of r10.
- The buffers' gain is judged on the round's own parasitics, where the two
  nets of each buffer have placement estimates; the next round's
  extraction is what decides, and round 3 found nothing to repair.
- The views were not used in a chip-level run.
