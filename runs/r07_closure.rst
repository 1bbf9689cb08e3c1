.. ===========================================================================
.. r07_closure.rst    Closure run from a fresh clone
.. ===========================================================================

=============================================
Run r07: closure run from a fresh clone
=============================================

Run r07 is ``make signoff`` on a fresh clone of commit ``81c51f7``, with
build/ linked to an empty folder and 12 threads in every flow stage. It
synthesizes the RTL, builds the layout to GDS, builds the hand-off views,
and runs sign-off beside the own checks (``scripts/signoff.sh``). Sign-off
then ran once more on the same build with the views of the run committed
(commit ``39b0887``): ``signoff run --record`` at ``5e4ba6b`` (run r07s),
whose verdict is the closure verdict::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults, record

1. Changes before the run
=========================

- Sign-off leaves out the kit's density rules (``density = false``):
  they judge a whole chip and ask 25 to 70% TopMetal2 (TM2.c), which
  belongs to the chip. The fill stage reports the block's fill density on
  each layer (section 5), and the chip runs the density rules after its
  TopMetal2 work (doc/integration.rst, section 9).
- Sign-off leaves out the kit's extra DRC rules (``extra_rules = false``),
  as a release of over 10,000 cells does; with them the DRC of run r03s took
  2 h 6 min. ``signoff/sce_drc_extra.toml`` runs them alone (section 8).
- Fill keepout: nets whose driver has a setup slack under 0.6 ns at slow
  lose the fill within 1.5 um on their own layer, and those under 0.5 ns on
  the layers above and below too (section 2 gives the trials that chose
  this). The routed repair keeps 0.1 ns of setup margin (was 0.05 ns).
- ``make fill-timing`` now fails when setup with grounded fill is negative;
  ``make fill-timing-selftest`` shows it failing on the r06 log.

2. Fill keepout trials on the r06b database (f02)
=================================================

The fill stage and ``make fill-timing`` were run on the routed
r06b database (``5_4_eco.odb`` of r06b, the repair of commit ``0f9f070``),
4 threads, before the closure run was started. Setup is at slow in the
functional mode; "with fill" is the upper bound, fill drawn as grounded
metal. The following table gives the keepouts and their results.

=====  ==========================================  ===============  ==========  ==========  =========================================
Trial  Keepout                                     Shapes removed   No fill     With fill   Worst endpoint with fill
=====  ==========================================  ===============  ==========  ==========  =========================================
r06    same layer, nets of 10 paths per endpoint   17,339           +0.035      -0.273      ``gen_lane[0] sin_x_part[64]``
       under 0.4 ns (run r06's own database)
f02a   same layer under 0.4 ns, adjacent layers    45,119           +0.058      -0.048      ``gen_lane[0] sin_x_part[64]`` (path
       under 0.3 ns, nets of 10 paths per                                                   from ``sine[4]``, driver slack 0.16 ns)
       endpoint
f02b   nets by driver slack: same layer under      86,785           +0.058      +0.003      ``gen_lane[0] sin_x_part[64]``
       0.6 ns, adjacent layers under 0.35 ns
=====  ==========================================  ===============  ==========  ==========  =========================================

In f02a the worst path with fill started at ``gen_lane[0] sine[4]`` and ran
through three long buffered nets (68 to 114 fF); by its driver slack of 0.16
ns its nets were due for the keepout, but they were not among the ten paths
enumerated for the endpoint. A second endpoint, ``gen_lane[0] sum_sur[33]``,
lay at +0.452 ns without fill, outside the 0.4 ns margin, and lost 0.43 ns
to the fill (``product_cross[0]``'s output net 43 to 55 fF, ``_51823_``'s 41
to 59 fF). f02b chooses nets by the slack at their driver (every path
through them); 5,066 nets were under 0.6 ns and 1,449 under 0.35 ns. Its
worst path lost 0.087 ns with every net cleared on three layers, and
``gen_lane[0] sum_suu[42]`` at +0.395 ns without fill, cleared on its own
layer only, lost 0.354 ns. The closure flow therefore clears the adjacent
layers for nets under 0.5 ns, and its routed repair keeps a setup margin of
0.1 ns (was 0.05 ns). f02a ran the scripts of ``248d312``, and f02b the
keepout script of ``81c51f7`` with the adjacent-layer margin at 0.35 ns,
which that commit then set to 0.5 ns. The fill removed in f02a and f02b, in per cent of the die area,
is given in the following table.

=========  ======  ======  ======  ======  ======  =========
Trial      Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
=========  ======  ======  ======  ======  ======  =========
f02a       0.06    0.56    0.48    1.02    0.31    1.08
f02b       0.10    1.11    0.99    1.55    0.66    1.49
=========  ======  ======  ======  ======  ======  =========

3. Stages and wall times
========================

Every flow stage ran on 12 threads (``build/signoff_steps/stage_times.txt``,
written by ``scripts/stage_times.py``). Synthesis gave the same netlist as
run r05, and the routed database ``5_route.odb`` is byte for byte that of
run r06 (equal md5), so the flow repeats exactly at a fixed thread count up
to detailed routing. The stages after it ran with the changes of section 1.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
synthesis                3 min 23   112,713 cells, 91,386 logic cells, 20,721 flops
floorplan and grid       22 s       die 5,367.84 x 1,202.04 um
global placement         7 min 32
scan, resize, detailed   2 min 57
placement
clock tree and repair    5 min 53   1,249 hold buffers; setup -0.20 ns (flow SDC,
                                    placement parasitics)
global route             10 min 7   overflow 0, Metal2 52.1%, Metal3 49.1%; three
                                    passes of 81, 2 and 1 buffers for diode loads
detailed route           61 min 25  0 markers after the router's diode passes
repair round 1           23 min 31  extracted -0.822 ns, TNS -11.31 ns, hold
                                    -0.038 ns, 10 slew, capacitance and fanout
                                    misses; 21 + 19 buffers, 84 hold buffers, 22
                                    resized, 17 pin swaps, 16 diodes; 415 nets
                                    routed again
repair round 2           25 min 4   extracted -0.271 ns, TNS -1.83 ns, hold
                                    -0.030 ns, 2 misses (one net of 20 loads); 15
                                    + 4 buffers, 7 hold buffers, 7 resized, 3 pin
                                    swaps, 3 diodes; 77 nets routed again
fill                     2 min 25   112,498 shapes removed by the keepout
final report, GDS        6 min 5
views                    11 min 13  ``make views``, 6 jobs
=======================  =========  ===============================================

The repair rounds' times include their extraction. The layout build took
2 h 29 min (8,947 s) and the views 11 min. The two
repair rounds added 169 cells (59 buffers, 91 hold buffers, 19 diodes). The
wall times of the own checks are in section 6. Sign-off itself
took 27 min (run r07s, 8 jobs).

4. Sign-off (r07s)
==================

``signoff run signoff/sce.toml -j 8 --record`` ran on the r07 build from a
second clone at ``5e4ba6b``, which differs from ``81c51f7`` only in the
committed views (``39b0887``) and in ``scripts/views_margin.py``. The lock
was compared (2 of 2), and ``rebuilt`` passed 9 of 9 with the committed
views. Every check passed (30); frozen, levels, faults and record were not
applicable. Its figures are given in the following table, with those of
r06s beside them.

==========================================  ======================  ======================
Figure                                      r06s                    r07s
==========================================  ======================  ======================
setup WNS, func, slow / typical / fast      +0.035 / +3.193 /       +0.041 / +3.240 /
(ns)                                        +3.904                  +4.002
setup WNS, shift, slow (ns)                 +17.588                 +17.585
setup TNS, both modes, every corner         0                       0
hold WNS, fast / typical / slow (ns)        +0.026 / +0.082 /       +0.017 / +0.087 /
                                            +0.135                  +0.135
slew, capacitance, fanout misses            0, 0, 0                 0, 0, 0 (worst 288 fF
                                                                    for 300, fanout 8 for 8)
clock-pin slew at typical (ps)              121.0                   121.1
clock checks                                16 of 16                16 of 16
mean register clock arrival at slow,        3.601 / 2.387           3.601 / 2.387
clk_pix / clk_host (ns)
register clock spread (ns)                  0.465                   0.465
port skew (ns)                              0.262                   0.262
IR drop VSS / VDD                           .                       0.127% (1.52 mV) /
                                                                    0.121% (1.45 mV)
DRC (590 rules, extra rules left out)       .                       clean
LVS                                         .                       clean: 355,037
                                                                    instances, 120,858
                                                                    nets, 128 ports
power, workload, typical                    .                       47.6 mW
utilisation (sign-off's figure)             .                       59.94%
mutants, all / control                      .                       29 of 30, 19 of 20
coverage, lines / branches                  .                       97.83%, 96.64%
gate-level runs, synthesis and final        .                       24 of 24
==========================================  ======================  ======================

The worst setup path at slow runs from ``u_window_state``'s queue register
``gen_queue[0].entry[0]`` to ``pick_entry[13]``; the worst hold path at
fast ends on the scan input of ``gen_lane[0] axis_valid``. The worst path
of each mode and corner is in ``r07_paths.txt`` (``scripts/path_excerpt.py``
on sign-off's timing reports).

The sign-off run of the chain itself (``build/signoff/sce`` of
``scripts/signoff.sh``, 10 jobs) did not end: 14 minutes in, the kernel's
out-of-memory killer stopped one of its python3 processes (13 GB resident),
while the extra DRC rules of section 8 ran beside it with three more jobs,
and the run ended without a verdict. Up to then it had passed 21 checks and
failed ``rebuilt`` on the r03 views, as expected. The extra-rules run was stopped, the views were
committed, and r07s was started on the same build.

5. Fill and its timing
======================

The keepout removed 112,498 fill shapes within 1.5 um of 4,796 nets (3,052
of them on three layers). The fill left in the block, as the fill stage
counts it from its own shapes (fill alone, without wires and cells), is
given in the following table in per cent of the core area (5,352.48 x
1,186.92 um).

=========  ===========  ============  ======================
Layer      Fill shapes  Fill density  Removed by the keepout
                        (core)        (per cent of the die)
=========  ===========  ============  ======================
Metal1     222,331      8.14%         0.19
Metal2     368,184      21.28%        1.35
Metal3     271,557      18.37%        1.14
Metal4     289,250      24.22%        2.26
Metal5     316,507      30.65%        0.93
TopMetal1  48,303       38.02%        2.48
TopMetal2  none         none          .
=========  ===========  ============  ======================

``make fill-timing`` (the fill drawn as grounded metal, the upper bound)
FAILS on the r07 database: setup at slow in the functional mode is
+0.041 ns without fill and -0.228 ns with it, TNS -0.680 ns, 5 failing
endpoints, all ``u_window_state/pick_entry`` bits (13, 10, 9, 8, 36). The
path to ``pick_entry[13]`` is sign-off's worst setup path. Its nets did lose
their fill on three layers (their capacitance grew by 1 to 13% with the
fill), but the path runs through a chain of fanout buffers whose slews are
0.45 to 0.71 ns at slow (``fanout56112``, ``fanout56368``,
``fanout56367``, ``place49145``; a buf_2 drives 221 fF at 0.70 ns, and
buf_1 stages follow it), so each small load change costs 15 to 39 ps, and the launch and capture clocks take another few ps each: 0.27 ns
in all. The own pending row ``own:fill_timing`` stays with this figure.
The third attempt is planned from this path: the slow, long fanout chains of
``u_window_state`` are the cause, so the repair must give nets on paths
near failing a tighter slew target (or the queue's fanout a tree of its
own), rather than more keepout. A trial on the r07 database (f03: the fill
stage and ``make fill-timing`` again with a keepout space of 3.0 um instead
of 1.5, 4 threads) bears this out: it removed 170,366 shapes (3.1% of the
die on Metal4 and on TopMetal1) and moved the bound only from -0.228 to
-0.206 ns (TNS -0.596 ns, the same five endpoints).

6. Own checks of the chain
==========================

The own checks ran in ``scripts/signoff.sh`` on the r07 database, one after
the other, beside sign-off (4 threads each where they take threads). Their
results and wall times (``build/signoff_steps/times.txt``) are given in the
following table.

===================  ========  =========  ===================================================
Step                 Wall      Result     Figures
===================  ========  =========  ===================================================
pins                 1 s       pass       126 signal pins as listed, nothing on TopMetal2
pins self-test       0 s       pass       both bad inputs fail
floorplan            18 s      pass       channel 804.24 um, signals on Metal2 to Metal5
TopMetal2            7 s       pass       0 TopMetal2 shapes
TopMetal2 self-test  3 s       pass
clock report         265 s     pass       every pin, corner and mode; clk_pix 3.681 ns mean
                                          insertion at slow (spread 0.521 ns from the
                                          tree's own report), clk_host 2.414 ns (0.323 ns);
                                          worst clock-pin slew 149.8 ps at slow
clock report         234 s     pass
self-test
scan shift           85 s      pass       8 of 8 chains, 0 wrong bits
scan shift           93 s      pass
self-test
four-state reset     80 s      pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           172 s     pass       A_DOUT 25.6 fF (55), input slew 0.160 ns (0.45),
                                          drivers within 31.2 um, diodes within 60 um
SRAM check           103 s     FAIL       stops with ODB-0359: the self-test moves a pin
self-test                                 driver that the flow places FIRM since commit
                                          ``00547f9``; own pending row
fill timing          267 s     FAIL       -0.228 ns with grounded fill (section 5)
fill timing          1 s       pass       fails on the r06 log, passes on its positive copy
self-test
strict antenna deck  1,814 s   pass       4 gates marked, worst ratio 200.5, none over 220
strict antenna       1 s       pass
self-test
cross-kit            47 s      pass       484 words identical in value and cycle
cross-kit self-test  19 s      pass
===================  ========  =========  ===================================================

After the release run, the self-test was changed to release the FIRM
driver before it moves it (``flow/sram_check.tcl``); on a copy of the r07
final database and its SRAM extraction it then passed (the moved driver
fails the check at 222.9 um, SELFTEST PASSED).

The chain reported 18 steps passed and 3 failed (the two above and its own
sign-off run, section 4). It ran from 15:28 to 19:02, 3 h 34 min: 2 h 29
min of layout, 11 min of views and 54 min of own checks, most of it the
strict antenna deck (30 min), with sign-off beside them. The closure verdict
run r07s took 27 min more.

7. Release run (r07r)
=====================

``signoff run signoff/sce.toml -j 8 --release`` ran on the same build at
commit ``5ca9995``, which adds the record of r07s (``runs/signoff.csv``) to
``5e4ba6b``; a release compares its figures with that record. It ended::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, levels, faults

with the same figures as r07s (``record``: 17 of 17 within the record's
tolerance; setup +0.041 ns, hold +0.017 ns, power 47.6 mW). It took 27 min
on 8 jobs. As in r07s, the equivalence check notes that 226 of 64,752
compare points (lane ``cos_x_part`` bits) rest on 20,000 random cycles and
not on a proof.

The files of the r07 build that the figures belong to, by sha256, are given
below (``build/views/checksums.txt`` and ``sha256sum``). The committed views
in views/ equal the built ones.

::

    9ec9612b474874980b04fb190c9eb2ee732da05f4682c242915b01f85c274fb3  6_final.gds (= views sce.gds)
    6cf87265a4d764031593bb39adccf6c4e8376e0b87c5b57b291f6282eb3a8743  6_final.odb
    fe1e89a3457534da60cc4dc098fd2e6a2176948a7abba29a4b4fa385aab832ba  1_2_yosys.v (synthesized netlist)
    f6b7f4f44f81bb137b03d28632ce2b4f6c9224ae5e416113a1e17a5a20a361e1  sce.v (final netlist)
    849cadaa205893cef2f16cf1d37a0addb097690da05808d63321a8f0f739316b  sce_pg.v
    ad49e88eeb55367afa823f0c3e78cd4db5841b437801462744f5a3cda771db35  sce.lef
    07e42f1f9de1c6c0f51c26def652458044af93fd3929745b8dde9ffd6cbbc831  sce_func_slow_1p08V_125C.lib
    621b055b1b2aacdbcb6c0420cb9837fd2b9438eab7f8c6d9e7bb5b4ddcd6dbce  sce_func_typ_1p20V_25C.lib
    4a05ad00456bc75269bb8b7038ce5fab85c7c3b40e819f8df9705b3251f8a366  sce_func_fast_1p32V_m40C.lib
    f6d15a97194efba3a2bacfa2b9b7d8557b3bf46a7260d05e9f9a7e3898d4a7d9  sce_shift_slow_1p08V_125C.lib
    223a43ef59f489dd5ab62457753c25994c91bd1dbc2ad90fb16831e6e6b4c69e  sce_shift_typ_1p20V_25C.lib
    9b8cfbf3a8bc360e1f4ab8e6140d75111f82aaf34c04fae8481d2fbdd24e49f7  sce_shift_fast_1p32V_m40C.lib
    9523a4a57dfa29f420ce81d7b5c46d92bd1089022f5cfc2d4c067ec01f9701dd  sce_slow_1p08V_125C.spef
    0c89f710e532139e9a49c45f3fb7fce1146c380c5433167605b2a9cc328c252d  sce_typ_1p20V_25C.spef
    3d9e142c2564863772587ae7b7bef6fe8637c39141f07058ae07f43a72b92273  sce_fast_1p32V_m40C.spef
    9ad5dc1f33b47440e9358a4d0b99d387c2ca2546749a151f0aaac63ef13df7e6  sce_func.sdc
    ed8960ae841f4b041dd6f47d9daf1597e54bd764d76e313ec9491fb6b4c7d7d3  sce_shift.sdc

Release 1.0 is not declared on this run: the fill-timing bound and the SRAM
check's self-test failed in the chain (section 6; fixed after), and the
extra DRC rules have not run (section 8). At the release run's commit
``5ca9995``, on the same build, ``make sky130`` gave the sky130 reference
81,368 cells (20,721 flops) and -1.036 ns at ss_100C_1v60 (the figures of
run k03), and ``make crosskit`` passed: 484 words identical in value,
clk_pix cycle and clk_host cycle.

8. Extra DRC rules
==================

``signoff run signoff/sce_drc_extra.toml --only drc -j 3`` was started on
the r07 GDS at 17:59, beside the chain. It was stopped at about 18:25 after the
kernel had stopped the chain's sign-off run for want of memory (section 4),
so that r07s could run. Its six extra decks take about two hours (run r03s:
1 h 56 min for the longest), so no later start fitted this session. The
extra rules have not run on the r07 GDS (own pending row ``own:drc_extra``).
The configuration was tried on the r06 GDS first, and started its decks.

9. Pending rows
===============

- Removed: ``sce:drc:rule/TM2.c`` (the density rules are left to the
  chip), ``own:flow:repair_rounds`` (sign-off finds no setup, hold, slew,
  capacitance or fanout miss after the last repair round of r07, run r07s).
- Kept or added: ``own:fill_timing`` (section 5), ``own:drc_extra``
  (section 8), and the ``sce_sky130`` rows
  of the synthesized-only sky130 reference. Those were tried again with
  signoff 1.6d (``--only placement,macros,grid,routing,antenna``): the same
  faults (ZeroDivisionError on a die of area 0, no supply net, unplaced
  SRAMs, no routed net).

10. Not run
===========

- The kit's extra DRC rules and density rules on the r07 GDS (sections 8
  and 5).
- The views' comparison with flat timing ran on the r07 build
  (``make views-compare``, passed; margins in doc/integration.rst, section
  10.1); the views were not used in a chip-level run.
