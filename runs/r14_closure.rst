.. ===========================================================================
.. r14_closure.rst    Closure run r14 and release 1.3
.. ===========================================================================

========================================================================
Run r14: closure run of release 1.3 (RTL repair)
========================================================================

Run r14 is ``make signoff`` on a fresh clone of commit ``3b5be66``, with
build/ linked to an empty folder and 12 threads in every flow stage,
started at 22:13 on 2026-12-29. It lays out the RTL repair of release 1.2
with the flow, outline, pins, SRAM rows, power grid, limits and goals of
release 1.2 (run r13). Its third repair round stopped on a placement check,
the flow was mended (commit ``ce3074d``) and the run went on from the
database of its second round. Release 1.3 is commit ``457e8c2`` with the r14
build.

1. Changes against r13
======================

The flow, constraints, floorplan and limits are those of r13 (commit
``004481d``). The RTL changes in two places (commit ``3b5be66``).

- ``sce_ingest``: a ``pix_sop`` that finds its pass open, with nothing of
  that pass left in the beat delay, the line state or the point writer (as
  after the 128-cycle gap), closes the open line and ends the pass in its
  own cycle. Its ``pass_end`` comes with the new ``activate``, while the old
  table is still active, and the point writer reports the windows whose done
  events are still to come (``done_due``), which ``sce_window_state`` counts
  as done at that ``pass_end``. In r13 the end travelled through the
  nine-stage beat delay, the line state and the writer, and the activation
  came about 12 cycles late: the first nine beats of line 0 were compared
  with the slot's previous window, and edits just after the ``pix_sop`` were
  answered ``BUSY``.
- ``sce_reset``: the chains that bring each reset port into the other domain
  (``u_host_seen_pix``, ``u_pix_seen_host``) have no reset. In r13 they were
  cleared by their own domain's reset port, so one release of ``rst_pix_n``
  went through two chains, and a one-edge difference in reset removal gave a
  one-cycle host-side clear and a RESET with bits 8 and 9.

The testbench runs that catch both faults (``sop_close``, ``sop_short``,
``sop_edit`` in the extra bench, and ``make reset-skew``) fail on the RTL
of r13 (commit ``7d7044f``) and pass on ``3b5be66``. On ``7d7044f``,
sop_close failed in 46 of 60 pairs of passes, sop_short in 35 of 45,
sop_edit answered 12 of 32 edits with ``BUSY``, and the skewed reset
removal gave the RESET word ``a0000300`` (bits 8 and 9) where ``a0000100``
is due.

2. Run r14
==========

The wall times of the stages (``scripts/stage_times.py`` on the flow logs)
and their results are given in the following table.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
synthesis                3 min 37   new netlist (``3b5be66``)
floorplan and grid       21 s       1,548 tiehi pins on 194 cells
global placement         7 min 37
scan, resize, detailed   3 min 26
placement
clock tree and repair    17 min 57  clock sizing in 10 rounds, the last five
                                    stepping up the same 3 buffers
global route             40 min 39  overflow 0; 281 hold buffers; power
                                    recovery 2,476,830 to 2,446,370 um2;
                                    setup -0.123 ns, TNS -3.706 ns after it
detailed route           59 min 51  0 markers
repair round 1           31 min 1   extracted -0.537 ns, TNS -17.028 ns, hold
                                    -0.070 ns, 11 slew, capacitance and fanout
                                    misses, 751 slow drivers; 649 cells made
                                    larger, 32 buffers beside drivers without a
                                    larger size; 1,824 nets routed again;
                                    estimate +0.112 ns, hold +0.030 ns
repair round 2           37 min 16  extracted -0.485 ns, TNS -2.391 ns, hold
                                    -0.004 ns; 475 nets routed again; estimate
                                    +0.108 ns, hold +0.031 ns
repair round 3, first    5 min 9    extracted -0.006 ns, TNS -0.006 ns, hold
try                                 -0.005 ns; estimate +0.102 ns, hold +0.031
                                    ns; stopped with DPL-0033
repair round 3           about 26   same extraction and estimate; 3 SRAM pin
                         min        cells sized up in place, 1 neighbour left
                                    free; 25 nets routed again
fill                     2 min 8
final report, GDS        6 min 10
views                    about 11   passed
                         min
=======================  =========  ===============================================

The first try of round 3 ended with::

    [WARNING DPL-0005] Overlap check failed (1).
     gen_bank\[7\].u_bank/wire57822 (sg13g2_buf_8) overlaps gen_bank\[7\].u_bank/sram_dout_buf4301 (sg13g2_buf_2)
    [ERROR DPL-0033] detailed placement checks failed.

The hold repair, which runs with the SRAM pin nets released, had sized the
pin cell ``sram_dout_buf4301`` (FIRM, at the free site nearest its SRAM pin)
from buf_1 to buf_2 in place. It grew over the buf_8 beside it, which the
round had locked as unchanged, so the legalizer could move neither.
``flow/eco.tcl`` now leaves free the unchanged cells that a resized FIRM cell
overlaps (commit ``ce3074d``). A round without such an overlap locks the same
cells as before, and rounds 1 and 2 passed their placement checks, so their
databases are those that the mended script gives. ``5_4_eco_1.odb`` and
``5_4_eco_2.odb`` were kept (their dates set after the script's), and
``make signoff`` was started again in the clone at ``ce3074d`` at 01:54; it
rebuilt round 3 onward. A rebuild of r14 from an empty build/ has not been
run. The layout took 4 h 19 min from the start to GDS, with the stopped
round and the restart.

3. Sign-off
===========

``make signoff`` started its sign-off step in the clone at ``ce3074d``,
views not yet committed. That step was stopped after 262 s, the views were
committed (commit ``af25705``) and ``signoff run signoff/sce.toml -j 10
--record --out build/signoff/sce`` ran on the r14 build from the checkout at
that commit (run r14s, 02:43 to 03:11, beside the chain's own checks). It
ended::

    figures: bench_window_cycles=3454 bench_pass_tail_cycles=6686 synth_cells=1.1259e+05 ...
             cell_area_um2=2.4584e+06 wire_length_um=8.4633e+06 power_mw=38.531 period_ns=8.47
             setup_slack_ns=0.10151 hold_slack_ns=-0.004653 ...
    SIGNOFF FAIL sce (not signed off): 28 passed; failed: crossings, slack;
             not applicable: frozen, levels, faults, record

The crossings check failed on its configuration, which still listed the
two cross-domain clear chains among the targets of their own domain's reset
port::

    fail reset/rst_pix_n#2: u_reset.u_host_seen_pix.q, u_reset.u_host_seen_pix.stage: matches no crossing ...
    fail reset/rst_host_n#2: u_reset.u_pix_seen_host.q, u_reset.u_pix_seen_host.stage: matches no crossing ...

With those two targets taken out of the two reset entries (commit
``457e8c2``), ``--only crossings --out build/signoff/sce_crossings`` on the
same build passed, 11 of 11. The slack check failed on one hold path at the
fast corner, in both modes::

    fail hold/func/fast_1p32V_m40C: -0.004618 ns (at least 0), u_sched/gen_cmd[3].data_q[62]$_DFF_PN0_/Q
         to gen_bank[3].u_bank/u_sram/u_macro/A_DIN[62]; 1 of 42663 endpoints miss, by 0.004618 ns in all

This is the path that round 3's extraction gave at -0.005 ns and that its
hold repair put at +0.031 ns on its estimate, with no extraction after it,
the weakness of the routed repair that trial t15 answered with a fourth
round. The miss stands in ``signoff/pending`` (row ``sce:slack``). Every
other check passed, the goals among them (5 of 5): power_mw 38.531 mW
against 40.9 mW and cell_area_um2 2,458,350 um2 against 2,480,000 um2.
Release 1.3 is therefore not signed off.

4. Against r13
==============

The sign-off figures of r14 and r13 (release 1.2) are compared in the
following table.

=========================================  ==================  ==================
Figure                                     r13 (release 1.2)   r14
=========================================  ==================  ==================
synthesized cells (sign-off's count)       112,713             112,590
power_mw, workload, typical                36.99               38.53
cell area (um2)                            2,475,832           2,458,350
setup WNS at slow, functional / shift      +0.105 / +10.444    +0.102 / +8.723
(ns), TNS                                  TNS 0               TNS 0
setup WNS, functional, typical / fast      +3.226 / +3.989     +3.192 / +3.859
hold WNS, fast / typical / slow (ns)       +0.0192 / +0.047    -0.0047 / +0.042
                                           / +0.054            / +0.049
mean register clock arrival at slow,       3.545 / 2.193       3.769 / 2.056
clk_pix / clk_host (ns)
port skew, functional, slow (ns)           0.604 (shift)       0.256 / 0.076
                                                               (0.361 shift)
clock-pin slew at typical (ps)             117.5 (0 over)      124.2 (0 over)
slew, capacitance, fanout misses           0, 0, 0             0, 0, 0
IR drop VSS / VDD                          0.111% / 0.115%     0.117% / 0.172%
wire length (um)                           8,504,614           8,463,260
LVS instances                              364,475             367,706
setup with grounded fill (ns)              +0.043              +0.042
=========================================  ==================  ==================

The power by cell group of r14 has not been divided out (the chain's power
census had not ended when this record was written). The cell area fell by
17,482 um2 while power rose by 1.54 mW; the global route's power recovery
took 30,460 um2 off (r13 15,756), and the clock sizing ran 10 rounds, the
last five stepping up the same three buffers.

5. Own checks of the chain
==========================

The chain's own checks on the r14 database are given in the following
table (``build/signoff_steps``).

===================  ========  =========  ===================================================
Check                Wall      Result     Figures
===================  ========  =========  ===================================================
views                737 s     pass       LEF, six Liberty models, two SDC, netlists, SPEF
pin check            0 s       pass       signal pins in order and pitch, nothing on
                                          TopMetal2
pin check self-test  1 s       pass
floorplan            13 s      pass
TopMetal2            6 s       pass       no shape
TopMetal2 self-test  1 s       pass
clock report         283 s     pass       every pin, corner and mode
clock report         275 s     pass
self-test
scan shift           113 s     pass       8 of 8 chains, 0 wrong bits
scan shift           135 s     pass
self-test
four-state reset     110 s     pass       4 words seen; self-test fails as it must
run (xcheck)
SRAM check           188 s     pass       A_DOUT 24.0 fF (55), input slew 0.196 ns (0.45),
                                          drivers within 31.9 um, diodes within 60 um
SRAM check           125 s     pass
self-test
fill timing          278 s     pass       +0.042 ns with grounded fill
fill timing          0 s       pass
self-test
strict antenna deck  2,166 s   pass       2 gates marked, none over a ratio of 220
strict antenna       1 s       pass       a report without an items section fails
self-test
cross-kit            40 s      pass       484 words identical in value, clk_pix cycle and
                                          clk_host cycle, at 8.47 and 12.5 ns
cross-kit self-test  16 s      pass       the late SRAM wrapper fails the comparison
activity             24 s      pass       the workload's SRAM accesses and gate openings
===================  ========  =========  ===================================================

The power census, which divides sign-off's power report by cell group,
was still running when this record was written and has no result here.

6. Release 1.3
==============

Release 1.3 is commit ``457e8c2`` with the r14 build. It is not signed off:
sign-off fails on the hold path of section 3 alone, with crossings passing
in its own run. Its files have the following sha256 checksums.

::

    af64fece580358817371bfd79360a6083acc718c6110ee38ab3831e894456707  6_final.gds (= views sce.gds)
    a509acbea5bee524dbe4a97486a8981cf292de704b3acf6fa775c9ae487ec5a9  6_final.odb
    b0eb7e31d36e7a66aaa70ca85f130056fcb38343d23d12439890e2cd61d0e7f2  1_2_yosys.v
    e355aaf644622ccbb1ac2d898fc2d18389b70725b0c2260586653101e15024ba  sce.v
    af1aed696f97e0a589fa67238b058460f1c7d3d73407652998a95bf59981192b  sce.lef
    cc0701098fe33df06813208aeac1c61ba1ed47a5eb2655bedff182f33421965c  sce_func_fast_1p32V_m40C.lib
    aa33594e01a3a9363065b37d53e2dd81530a426f48fd42148c3c9a3c9f8fc65d  sce_func_slow_1p08V_125C.lib
    3685008ef40b3fa9f6e2a3906ac95869fead9ce0224fa9f65d440a2a574971f2  sce_func_typ_1p20V_25C.lib
    bc32822bbcb1a4b03183a0e7f740491bddea9260227a33ecaf7c5ec2e701bc41  sce_shift_fast_1p32V_m40C.lib
    f2c334b9f666ebaea98b5b29d86a61adf94c5c42899168a4272b99bc1e550796  sce_shift_slow_1p08V_125C.lib
    1dc4bb523974884ccb1b531bc730ee4c298b676e37654ab276369da648397580  sce_shift_typ_1p20V_25C.lib
    5f1ccc98aaef1fe2bca4b0afa452743d2ba2cc3ee56c8fcfe7eed75468719343  sce_func.sdc
    d4630a9dc7edfa5b04265cc41daf000c1dfd5c2a9db94d3ac5b1a1df1f59b8a6  sce_shift.sdc

The layout and the placement by unit are in ``r14_final.png`` and
``r14_units.png``.

7. Open
=======

- The hold miss of section 3 (-0.0047 ns at fast). A fourth routed repair
  round on the extracted database, as trial t15 ran for r12, is the next
  step, then sign-off and a release run.
- The kit's extra DRC rules have not run on the r14 GDS (row
  ``own:drc_extra:r14``).
- The power census of r14 has no result in this record.
- A rebuild of r14 from an empty build/ (rounds 1 and 2 under the mended
  ``flow/eco.tcl``) has not been run.
- The testbench run sop_short_eop fails on the point writer's assertion
  ``line_work_in_time`` (test plan, section 5.1), on this RTL as on
  release 1.2.
