.. ===========================================================================
.. runs.rst    Table of the block's flow runs
.. ===========================================================================

=====================================
SCE runs
=====================================

1. Run table
============

Every run that decided something is listed in the following table, newest
last. Slack is setup slack at the slow corner in the functional mode, in ns;
"repaired" figures come after repair_design and repair_timing on the placed
database with placement parasitics. Hold is at the fast corner. Hold, overflow and
DRC are given once the run reaches the clock tree, global route and detailed
route; the DRC figure is the router's own count before antenna repair. Cells exclude the
synthesis buffers.

====  ========  =================  ======  ======  ======  ========  ====  ==========  ======
Run   Commit    Stage reached      WNS     TNS     Hold    Overflow  DRC   Area mm2    Cells
====  ========  =================  ======  ======  ======  ========  ====  ==========  ======
s01   fd96c8b   synthesis          .       .       .       .         .     3.21        97,742
p01   579ce4a   global placement   -1.918  -128.6  .       .         .     5.99 (die)  94,187
s02   752d28d   synthesis (booth)  .       .       .       .         .     2.83        90,414
p02   e3a4c4e   global placement   -2.895  -255.2  .       .         .     5.94 (die)  88,234
p02r  e3a4c4e   placement repair   -1.485  -35.8   .       .         .     5.94 (die)  88,234
p03   17f1a63   global placement   -1.452  -62.5   .       .         .     6.12 (die)  85,580
p03r  17f1a63   placement repair   -0.966  -19.1   .       .         .     6.12 (die)  85,580
p04   ab09db8   global placement   -1.832  -40.1   .       .         .     6.24 (die)  86,572
p04r  ab09db8   placement repair   -0.625  -0.6    .       .         .     6.24 (die)  86,572
p05   9f3ca0f   global placement   -4.885  -130.0  .       .         .     6.31 (die)  89,800
p05r  9f3ca0f   placement repair   -0.136  -0.2    .       .         .     6.31 (die)  89,800
r01c  b2f88ca   clock tree repair  -0.590  -30.2   0.050   .         .     6.31 (die)  89,800
r01g  b2f88ca   global route       -1.335  -156.4  -0.017  0         .     6.31 (die)  89,800
r01d  b2f88ca   detailed route     .       .       .       .         0     6.31 (die)  89,800
p06   b785bec   global placement   -0.938  -6.45   .       .         .     6.31 (die)  89,800
r01f  bb45c02   sign-off (trial)   -0.776  .       -0.028  0         0     6.31 (die)  89,800
r02p  b785bec   global placement   -0.069  -0.07   .       .         .     6.45 (die)  90,928
r02c  b785bec   clock tree repair  -0.118  -0.3    0.050   .         .     6.45 (die)  90,928
r02g  b785bec   global route       -0.245  -1.86   0.049   0         .     6.45 (die)  90,928
r02d  b785bec   detailed route     .       .       .       0         0     6.45 (die)  90,928
r02e  5729451   repair (stopped)   +0.018  0.0     .       .         1.1M  6.45 (die)  90,928
r02f  3227fc6   repair, rerouted   -0.190  -0.81   +0.006  0         0     6.45 (die)  90,928
r02s  1fb2f02   sign-off           -1.594  -4.51   -0.057  0         0     6.45 (die)  90,928
r03a  384dff2   repair, round 1    +0.001  0.0     +0.022  .         0     6.45 (die)  90,928
r03b  384dff2   repair, round 2    .       .       .       .         0     6.45 (die)  90,928
r03s  ef9ccab   sign-off           +0.050  0.0     +0.030  0         0     6.45 (die)  90,928
r05p  7e4b1f7   global placement   -0.134  -0.20   .       .         .     6.45 (die)  91,413
r05c  7e4b1f7   clock tree repair  -0.210  .       0.000   .         .     6.45 (die)  91,413
r05g  7e4b1f7   global route       -0.237  -1.0    0.050   0         .     6.45 (die)  91,413
r05d  7e4b1f7   detailed route     .       .       .       0         0     6.45 (die)  91,413
r05a  7e4b1f7   repair, round 1    -0.413  -0.85   +0.001  .         0     6.45 (die)  91,413
r05b  7e4b1f7   repair, round 2    -1.140  -11.2   +0.020  .         0     6.45 (die)  91,413
r05e  7e4b1f7   repair, round 3    -0.303  -1.56   +0.030  .         0     6.45 (die)  91,413
r05f  fae7904   repair, round 4    -0.496  -2.71   +0.030  .         0     6.45 (die)  91,413
r05s  510a5f8   sign-off timing    -0.064  -0.064  +0.030  0         0     6.45 (die)  91,413
r06c  00547f9   clock tree repair  -0.20   .       0.050   .         .     6.45 (die)  91,413
r06g  00547f9   global route       -0.238  -2.36   0.038   0         .     6.45 (die)  91,413
r06d  00547f9   detailed route     .       .       .       0         0     6.45 (die)  91,413
r06a  00547f9   repair, round 1    -0.822  -11.3   -0.038  .         0     6.45 (die)  91,413
r06e  00547f9   repair, round 2    -0.305  -0.46   +0.026  .         0     6.45 (die)  91,413
r06s  df64e34   sign-off timing    +0.035  0       +0.026  0         0     6.45 (die)  91,413
r06b  0f9f070   repair, round 2    +0.059  0       +0.016  .         0     6.45 (die)  91,413
f02a  248d312   fill keepout       -0.048  -0.081  .       .         .     6.45 (die)  91,413
f02b  81c51f7   fill keepout       +0.003  0       .       .         .     6.45 (die)  91,413
r07a  81c51f7   repair, round 1    -0.822  -11.3   -0.038  .         0     6.45 (die)  91,413
r07e  81c51f7   repair, round 2    -0.271  -1.83   -0.030  .         0     6.45 (die)  91,413
r07s  5e4ba6b   sign-off (full)    +0.041  0       +0.017  0         0     6.45 (die)  91,413
r07r  5ca9995   sign-off release   +0.041  0       +0.017  0         0     6.45 (die)  91,413
f03   32e54db   fill keepout 3 um  -0.206  -0.596  .       .         .     6.45 (die)  91,413
e01   8886ec3   slow drivers est.  +0.061  0       .       .         .     6.45 (die)  91,413
e01r  8886ec3   repair, round 1    +0.077  0       +0.030  .         0     6.45 (die)  91,413
r08a  8886ec3   repair, round 1    -0.822  -11.3   -0.038  .         0     6.45 (die)  91,413
r08e  8886ec3   repair, round 2    +0.019  0       -0.030  .         0     6.45 (die)  91,413
r08r  37a10c2   sign-off release   -0.066  -0.066  +0.015  0         0     6.45 (die)  91,413
r09c  a62d210   repair, round 3    -0.066  -0.066  +0.015  .         0     6.45 (die)  91,413
r09s  e00369f   sign-off (full)    +0.010  0       +0.017  0         0     6.45 (die)  91,413
r09r  c1529fa   sign-off release   +0.010  0       +0.017  0         0     6.45 (die)  91,413
e02   2329e79   no-size buffers    +0.073  0       .       .         .     6.45 (die)  91,413
e02r  2329e79   repair, round 1    +0.106  0       +0.030  .         .     6.45 (die)  91,413
r10a  2329e79   repair, round 1    -0.822  -11.3   -0.038  .         0     6.45 (die)  91,413
r10e  2329e79   repair, round 2    +0.042  0       -0.030  .         0     6.45 (die)  91,413
r10c  2329e79   repair, round 3    +0.094  0       +0.015  .         0     6.45 (die)  91,413
r10r  8a7e560   sign-off release   +0.094  0       +0.015  0         0     6.45 (die)  91,413
r10s  8a7e560   sign-off record    +0.094  0       +0.015  0         0     6.45 (die)  91,413
r11s  fec74db   sign-off record    +0.094  0       +0.015  0         0     6.45 (die)  91,413
w01   75376f5   GDS (rebuild)      .       .       .       0         0     6.45 (die)  91,413
t01   75376f5   global route       -0.257  -2.3    .       0         .     6.45 (die)  .
t06   75376f5   global route       -0.199  -2.1    .       0         .     6.45 (die)  .
t09   2062a2f   global route       -0.201  -2.3    .       0         .     6.45 (die)  .
t10   045dcaa   global route       -0.100  -0.4    .       0         .     6.45 (die)  .
r12g  8873fb7   global route       -0.100  -0.5    .       0         .     6.45 (die)  91,413
r12a  8873fb7   repair, round 1    -0.415  -4.1    -0.038  .         0     6.45 (die)  91,413
r12e  8873fb7   repair, round 2    -0.292  -1.0    -0.009  .         0     6.45 (die)  91,413
r12c  8873fb7   repair, round 3    +0.124  0       -0.003  .         0     6.45 (die)  91,413
r12s  8873fb7   sign-off (chain)   +0.123  0       -0.002  0         0     6.45 (die)  91,413
t13   8873fb7+  global route       -0.100  -2.3    +0.041  0         .     6.45 (die)  .
t14   8873fb7+  global route       -0.193  -5.3    +0.038  0         .     6.45 (die)  91,413
r13g  004481d   global route       -0.177  -1.7    +0.033  0         .     6.45 (die)  91,413
r13a  004481d   repair, round 1    -0.619  -2.3    -0.054  .         0     6.45 (die)  91,413
r13e  004481d   repair, round 2    -0.029  -0.1    +0.005  .         0     6.45 (die)  91,413
r13c  004481d   repair, round 3    +0.079  0       +0.023  .         0     6.45 (die)  91,413
r13s  004481d   sign-off (chain)   +0.105  0       +0.019  0         0     6.45 (die)  91,413
r13r  e45216b   release            +0.105  0       +0.019  0         0     6.45 (die)  91,413
t15   004481d+  repair, round 4    +0.125  0       +0.004  .         0     6.45 (die)  91,413
t16   004481d+  global route       -1.966  -63.7   +0.038  0         .     6.45 (die)  91,413
t17   004481d+  global route       -0.222  -4.8    +0.038  0         .     6.45 (die)  91,413
r14g  3b5be66   global route       -0.123  -3.7    .       0         .     6.45 (die)  .
r14a  3b5be66   repair, round 1    -0.537  -17.0   -0.070  .         0     6.45 (die)  .
r14e  3b5be66   repair, round 2    -0.485  -2.4    -0.004  .         0     6.45 (die)  .
r14c  ce3074d   repair, round 3    -0.006  -0.006  -0.005  .         0     6.45 (die)  .
r14s  af25705   sign-off           +0.102  0       -0.005  0         0     6.45 (die)  .
r15c  83d54f2   repair, round 4    +0.102  0       -0.005  .         0     6.45 (die)  .
r15s  9bd782a   sign-off (chain)   +0.102  0       +0.017  0         0     6.45 (die)  .
r15r  58eb5f9   release            +0.102  0       +0.017  0         0     6.45 (die)  .
r15b  bbb2e01   sign-off (r15 db)  +0.102  0       +0.017  0         0     6.45 (die)  .
r16c  ab4494f   rebuild, round 4   +0.102  0       -0.005  .         0     6.45 (die)  .
r16r  bbb2e01   release (chain)    +0.102  0       +0.017  0         0     6.45 (die)  .
====  ========  =================  ======  ======  ======  ========  ====  ==========  ======

2. Records
==========

The records of the runs are kept beside this table: s01 (first synthesis,
``s01_first_synthesis.rst``), b01 and b02 (lane count, ``b01_lane_count.rst``),
p03 (mapping script, ``p03_mapping.rst``), p04 (second pipelining round,
``p04_pipelining.rst``), p05 (rotation slices, ``p05_rotation.rst``), r01
(clock trees and global route, ``r01_clock_route.rst``), p06 (placement
density, ``p06_density.rst``), r01f (trial GDS and sign-off,
``r01f_signoff_trial.rst``) and r02 (frozen RTL to GDS and sign-off,
``r02_first_pass.rst``, with the sign-off report's lines in
``r02_signoff.txt``) and r03 (repair of the routed r02 database and
sign-off, ``r03_closure.rst``, report lines in ``r03_signoff.txt``, worst
paths in ``r03_paths.txt``). The r03a figures are those of the extraction
after round 1, as timed by round 2; r03b is the final database, whose
figures are those of r03s. Runs without a layout have records of their own:
c01 (parasitic correlation, ``c01_correlation.rst``), k01 (sky130 reference,
``k01_sky130_reference.rst``), k02 (cross-kit comparison,
``k02_crosskit.rst``), v01 (hand-off views, ``v01_views.rst``) and
mutants_h (the tests for the mutants that survived r02, commit
``f3f7839``: 29 of 30 and 17 of 20 caught) and f05 (the function run of the
fixed sweep RTL, commit ``d1c922c``: bench 16 of 16, coverage 97.83% and
96.64%, mutants 29 of 30 and 19 of 20). Run r05 (``r05_rebuild.rst``) builds
the fixed RTL from synthesis; its placement, tree and global-route figures use
the layer RC fitted in run c01, so they read worse than the same stages of
r02 did, and its repair rows r05a, r05b, r05e and r05f give each round's
extraction before the round's repair, in the flow SDC. Run r05s is
sign-off's slack, clocks and electrical checks on the final database of r05,
with worst paths in ``r05_paths.txt``. Run k03 is the sky130 reference
synthesized again with the fixed RTL (``make sky130``): 81,368 cells, 20,721
flops, -1.036 ns at ss_100C_1v60 on the same lane path as k01. Run r06 (``r06_trial.rst``) tries the closure changes from the floorplan on
the netlist of r05, on 12 threads; r06a and r06e are its repair rounds'
extractions before each round's repair, in the flow SDC, and r06s is
sign-off's slack, clocks and electrical checks on its final database, with
hold at the fast corner. Row r06b is the extraction of round 2 after round 1
was repeated from the routed r06 database with wire estimates under the
extraction. The r02e row is the repair on the routed database with
an incremental route, whose slack is the repair's own estimate and whose DRC
figure is the router's marker count when it was stopped; r02f is the same
repair routed again in full, timed by sign-off. The r02s hold figure is at the
fast corner in sign-off's own extraction. The
Rows f02a and f02b are fill-keepout trials on the r06b database, slack with
the fill drawn as grounded metal (``make fill-timing``); their hold is not
timed; f02b ran the keepout script of ``81c51f7`` with an adjacent-layer
margin of 0.35 ns, which that commit then set to 0.5 ns. Run r07 (``r07_closure.rst``) is the closure run from a fresh clone
(``make signoff``); its stages up to detailed routing are those of r06 (the
routed database is equal), r07a and r07e are its repair rounds' extractions
before each round's repair, r07s is the full sign-off on its final
database, with the hold figure at the fast corner, and r07r the release run
(``signoff run --release``) on the same build. Row f03 is the fill stage of
the r07 database again with a keepout space of 3.0 um, slack with grounded
fill. Its synthesized netlist equals that of r05.
Row e01 is the slow-driver sizing of the third fill-timing attempt tried in
a timing session on the r07 final database with its own parasitics (516
cells made larger, no routing), slack with grounded fill; e01r is repair
round 1 of that script on the routed r07 database (3 threads), the repair's
own estimate, routed to 0 markers and stopped in its antenna passes. Run r08
(``r08_closure.rst``) is the closure run of commit ``8886ec3`` from a fresh
clone; its routed database equals that of r07, and r08a and r08e are its
repair rounds' extractions before each round's repair.
Row r08r is sign-off of the r08 database with its views committed, run as
a release run, hold at the fast corner. Run r09 is r08's build restarted
from the third repair round of commit ``a62d210``; r09c is that round's
extraction before its repair, r09s the full sign-off in the r09 chain and
r09r the release run on the same build. Release 1.0 is r09.
Row e02 is the buffering of the fourth fill-timing attempt (a buf_4 beside
slow drivers that have no larger size, ``e02_unsized_drivers.tcl``) tried
in a timing session on the r09 final database with its own parasitics (82
drivers tried, 81 buffered, no placement or routing), slack with grounded
fill; without fill it gave +0.085 ns. Row e02r is repair round 1 of commit
``2329e79`` on the routed r07 database (12 threads, 38 of 39 drivers
buffered, 352 made larger), the repair's own estimate; it was stopped by
hand in detailed routing, once its incremental global route had ended, to
give the cores to the closure run.
Run r10 (``r10_closure.rst``) is the closure run of commit ``2329e79``
from a fresh clone with an empty build/; its routed database equals that of
r07 to r09, and r10a, r10e and r10c are its three repair rounds'
extractions before each round's repair (round 3 found nothing to repair).
Row r10r is the release run on its build with its views committed, hold
at the fast corner, and r10s the record run on the same build and commit.
Release 1.1 is r10.
Run r11 (``r11_rebuild.rst``) is ``make signoff`` of commit ``fec74db``
from a fresh clone with an empty build/, with the flow inputs of
``2329e79``: every database and view equals r10's, and its GDS equals
r10's but for the dates that the merge step writes. Row r11s is the
chain's own record run, whose record equals r10s's.
Run w01 (``w01_power.rst``) is ``make final`` from a fresh clone of
``75376f5`` on a new machine; its ``6_final.odb`` is r10's byte for byte,
and the record divides its power for release 1.2. Trials t01 to t09 restart
from w01's placed database at 3 threads with changes to the tree builder's
arguments on make's command line; t06 adds ``flow/clock_sizing.tcl`` and
t09 the flow of commit ``2062a2f`` as committed; t10 is the flow of
``045dcaa`` from synthesis at 12 threads. Their WNS and TNS are
those of the global route repair's last pass.
Run r12 (``r12_closure.rst``) is the first closure run of release 1.2,
``make signoff`` of commit ``8873fb7`` from a fresh clone with an empty
build/ at 12 threads; its ``5_1_grt.odb`` equals t10's. Rows r12a, r12e and
r12c are its repair rounds' extractions before each round's repair, and
r12s its own sign-off run. Trials t13 and t14 run the flow of the commit
that follows r12's record, uncommitted at the time (8873fb7+): t13 the
global route stage with ``flow/recover_power.tcl`` on t10's clock tree
database, t14 the same flow with the SRAM ties left alone, from r12's
synthesis, both at 3 threads; their WNS and TNS are those of the end of
the global route stage, after the power recovery.
Run r13 (``r13_closure.rst``) is the second closure run of release 1.2,
``make signoff`` of commit ``004481d`` from a fresh clone with an empty
build/ at 12 threads. Rows r13a, r13e and r13c are its repair rounds'
extractions before each round's repair, r13s its own sign-off run (views
not yet committed), and r13r the release run on its build at commit
``e45216b``, with its views committed. Release 1.2 is r13. Trials t15 to
t17 run the flow of ``004481d`` with the changes of ``a3_flow.patch``,
uncommitted, at 3 threads beside r13: t15 a fourth repair round on r12's
``5_4_eco.odb`` (the row gives the extraction after it), t16 the shared
SRAM ties from r12's synthesis to global route, and t17 t16's clock tree
database through the global route stage with a setup repair in each
antenna pass; their WNS and TNS are those of the end of the global route
stage.
Run r14 (``r14_closure.rst``) is the closure run of the RTL repair,
``make signoff`` of commit ``3b5be66`` from a fresh clone with an empty
build/ at 12 threads; its third repair round ran again at ``ce3074d`` after
a placement check stopped it. Rows r14a, r14e and r14c are its repair
rounds' extractions before each round's repair, and r14s its sign-off run
on the checkout at ``af25705``, views committed. Its cell count is not
given, since the synthesis count of the other rows was not taken for it.
Release 1.3 is r14, not signed off (one hold miss).
Run r15 (``r15_closure.rst``) continues r14 on a copy of its build from
the third round's database with the fourth repair round of commit
``83d54f2`` (12 threads). Row r15c is the extraction before that round's
repair, r15s the chain's sign-off run at ``9bd782a``, views committed,
and r15r the release run on the same build at ``58eb5f9``. Release 1.4 is
r15 (SIGNOFF PASS).
Run k03 is ``make sky130`` and ``signoff run signoff/sce_sky130.toml
--record -j 3`` on a fresh clone of ``58eb5f9`` with the sky130 crossings
entries of ``a2b1b17`` (signoff 1.6d): synthesis misses 80 MHz at
ss_100C_1v60 by 1.036 ns (TNS -45.2 ns, 98 endpoints), 86,809 cells by
sign-off's count, and sign-off ended in SIGNOFF OPEN with 11 checks
passed, every open item under a ``tool:`` row of signoff/pending.
Run r16 (``r16_closure.rst``) is ``make signoff`` from a fresh clone of
``ab4494f`` with an empty build/ (12 threads); every database equals r15's
byte for byte, and row r16c is the extraction before its fourth round.
Row r15b is sign-off with ``--record`` on the r15 build at ``bbb2e01``,
whose synthesized netlist equals r15's, and r16r the release run of the
r16 chain at ``bbb2e01``. Release 1.5 is r16. Run k04 repeats k03 on a
fresh clone of ``bbb2e01``, with the same result.
The placement repair of p05r is a full repair_timing; p02r, p03r and p04r used six
passes without pin swaps, and a full repair of p04 gave -0.526 ns.
