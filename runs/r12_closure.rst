.. ===========================================================================
.. r12_closure.rst    Closure run r12: clock tree sized to its loads, shared ties
.. ===========================================================================

========================================================================
Run r12: first closure run of release 1.2
========================================================================

Run r12 is ``make signoff`` on a fresh clone of commit ``8873fb7``, with
build/ linked to an empty folder and 12 threads in every flow stage,
started at 04:29. It is the first closure run toward release 1.2: the same
RTL, outline, pins, SRAM rows, power grid and limits as release 1.1 (run
r10), with the power goal of 40.9 mW (SRAM accesses counted) and the cell
area goal of 2,480,000 um2 in ``signoff/sce.toml``.

1. Changes against release 1.1
==============================

Each change was judged at the clock tree stage or at global route
(``runs/w01_power.rst``, sections 6 and 7):

- Clock tree builder (``CTS_ARGS`` in ``flow/config.mk``): buffers
  sg13g2_buf_4, buf_8 and buf_16, root buf_16, leaves (sink clusters)
  buf_4, no dummy loads. Release 1.1's builder chose buf_16 at every level
  and added 1,457 dummy loads.
- Tree buffers sized to their loads (``flow/clock_sizing.tcl``, sourced by
  ``flow/clock_repair.tcl`` before the tree's balancing step): each tree
  buffer except the trunks starts at buf_2 and steps up while the slew at
  its loads, or at theirs, exceeds 0.15 ns at slow, or its stage grows by
  more than 15 ps; the parasitics are estimated again after each round and
  once more before the balancing step.
- Scan enable tree: inner buffers buf_4 and leaves buf_2 (were buf_8 and
  buf_4) in ``flow/scan_enable.tcl``.
- Tie cells shared by up to eight pins after the floorplan
  (``flow/tie_share.tcl``, sourced at the end of ``flow/scan.tcl``): 2,720
  tie cells became 353; ties that drive a scan_out port keep their own.

2. Run r12
==========

Synthesis gave the netlist of r10, and every stage up to global routing
repeated trial t10 of ``runs/w01_power.rst`` (``5_1_grt.odb`` equal to
t10's, md5). The wall times of the stages (12 threads,
``build/signoff_steps/stage_times.txt``) and their results are given in the
following table.

=======================  =========  ===============================================
Stage                    Wall       Result
=======================  =========  ===============================================
synthesis                4 min 30   netlist of r10
floorplan and grid       26 s       tie cells: 1,552 tiehi pins on 194 cells,
                                    1,204 tielo pins on 151 cells
global placement         8 min 27
scan, resize, detailed   3 min 48   3,741 scan enable buffers resized
placement
clock tree and repair    17 min 21  clock sizing in 8 rounds (2,415 buf_16 to
                                    buf_8, 140 buf_4 to buf_2, 38 buf_16 to
                                    buf_2 or buf_4); balancing moved 1,640 sinks
                                    over three rounds, registers 3.364 to 4.591
                                    ns at slow; 2,216 hold buffers
global route             14 min 37  overflow 0; setup -0.100 ns, TNS -0.52 ns;
                                    171 hold buffers; cell area 2,483,703 um2;
                                    nine tie-driven SRAM pins over their slew
                                    limit (section 5)
detailed route           74 min 28  0 markers after the router's diode passes
repair round 1           53 min 16  extracted -0.415 ns, TNS -4.099 ns, hold
                                    -0.038 ns, 20 slew, capacitance and fanout
                                    misses, 406 slow drivers; 389 cells made
                                    larger, 29 buffers beside drivers without a
                                    larger size; 1,893 nets routed again, 0
                                    markers; estimate +0.199 ns, hold +0.030 ns
repair round 2           40 min 42  extracted -0.292 ns, TNS -0.979 ns, hold
                                    -0.009 ns, 16 misses, 43 slow drivers; 51
                                    cells made larger, 15 buffers beside drivers
                                    without a larger size; 339 nets routed
                                    again, 0 markers; estimate +0.123 ns
repair round 3           32 min 46  extracted +0.124 ns, TNS 0, hold -0.003 ns,
                                    14 misses (nine of them the tie-driven SRAM
                                    pins); 32 nets routed again, 0 markers;
                                    estimate +0.124 ns, hold +0.030 ns
fill                     2 min 56
final report, GDS        9 min 50
views                    6 min 47   failed: 12 loaded drivers without
                                    parasitics (section 5)
=======================  =========  ===============================================

The layout took 4 h 24 min (15,797 s; 15,817 s for the chain's build
step), against 3 h 16 min for r10: the repair rounds took 2 h 7 min
against 1 h 14 min, since each rerouted more nets.

3. Sign-off
===========

The chain's own ``signoff run signoff/sce.toml -j 10 --record`` on the r12
build (09:00 to 09:31, beside the chain's own checks) ended::

    figures: ... cell_area_um2=2.4966e+06 wire_length_um=8.5096e+06 power_mw=38.24 period_ns=8.47
             setup_slack_ns=0.12328 hold_slack_ns=-0.001731 ...
    SIGNOFF FAIL sce (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt, goals;
             not applicable: lock, frozen, levels, faults, record

- slack: hold at fast, -0.0017 ns in both modes on one endpoint
  (``gen_bank[5] rd_data[21]`` to the SCD pin of ``rd_valid``); setup
  passes at every corner in both modes.
- clocks: 75 of 20,615 register clock pins over 150 ps at typical, worst
  301 ps (``u_sweep/result_ctx``); insertion and port skew pass.
- electrical: eight or nine SRAM pins over their slew limit at each corner
  (A_DLY of six banks, A_BIST_EN, MEN, REN and WEN of bank 3), worst 2.49
  ns at slow for 1.0 ns; no capacitance or fanout miss.
- rebuilt: ``make views`` had stopped (section 5), and the committed views
  are release 1.1's.
- goals: power_mw 38.24 mW passes (goal 40.9 mW); cell_area_um2
  2,496,623 um2 misses the goal of 2,480,000 um2 by 16,623 um2.

DRC (590 rules), LVS, the sign-off antenna check, IR drop, equivalence,
the gate-level runs, coverage, mutants, crossings and power passed. The
record check was not applicable, since the record is written by this
run's ``--record`` and r12 is not a release; its rows in the clone's
runs/signoff.csv were not committed. Of the chain's own checks, the
fill-timing bound passed (+0.1233 ns without fill, +0.1132 ns with the
fill drawn as grounded metal, TNS 0), and so did the pins, floorplan,
TopMetal2, clock report, scan shift, four-state reset run and SRAM checks
with their self-tests; the strict antenna deck, cross-kit comparison,
workload activity and power census were still running when this record
was written and are not reported here. The worst path of each mode and
corner is in ``r12_paths.txt``, and the layout and the placement by unit
in ``r12_final.png`` and ``r12_units.png``.

4. Against release 1.1
======================

Power by group (sign-off's instance table, ``scripts/power_groups.py
--cells`` on the cell list of each final database; r10's from the w01
rebuild, byte for byte r10's database) and the cell area of each group:

======================================  ==============  ==============  ===============  ===============
Group                                   r10 cells, mW   r12 cells, mW   r10 area um2     r12 area um2
======================================  ==============  ==============  ===============  ===============
clock tree buffers and inverters        6,855  27.449   5,426  17.765   257,656          169,251
clock gates                             339    0.636    339    0.620    10,456           10,456
registers                               20,615 17.494   20,615 17.265   1,309,449        1,309,454
SRAM macros (sign-off's table)          8      0.025    8      0.025    (1,200,819)      (1,200,819)
logic                                   66,640 1.158    66,640 1.174    750,454          750,461
data buffers and inverters              23,140 0.812    24,239 0.788    245,058          237,476
tie and diode cells                     .      0.000    .      0.000    36,894           19,525
SRAM accesses (counted, macro_mw)       .      0.603    .      0.603    .                .
total (power_mw; cell_area_um2)                48.18           38.24    2,609,967        2,496,623
======================================  ==============  ==============  ===============  ===============

The clock tree cells of r12 are 2,242 buf_16 (7.447 mW), 2,442 buf_8
(5.134 mW), 592 buf_4 (4.398 mW) and 150 buf_2 (0.785 mW), against 5,472
buf_16 (27.073 mW) in r10.

=========================================  ==================  ==================
Figure                                     r10 (release 1.1)   r12
=========================================  ==================  ==================
power_mw, workload, typical, SRAM          48.18               38.24
accesses counted
cell area (um2) / utilisation              2,609,967 / 59.98%  2,496,623 / 58.20%
setup WNS at slow, functional / shift      +0.094 / +17.578    +0.123 / +14.103
(ns), TNS                                  TNS 0               TNS 0
setup WNS, functional, typical / fast      +3.212 / +4.016     +3.176 / +3.926
hold WNS, fast / typical / slow (ns)       +0.015 / +0.086     -0.0017 / +0.043
                                           / +0.134            / +0.079
mean register clock arrival at slow,       3.600 / 2.385       3.642 / 2.183
clk_pix / clk_host (ns)
register clock spread / port skew (ns)     0.466 / 0.263       1.188 / 0.745
clock-pin slew at typical (ps)             121.1               301.0 (75 over)
slew, capacitance, fanout misses           0, 0, 0             9, 0, 0
IR drop VSS / VDD                          0.127% / 0.120%     0.098% / 0.085%
wire length (um)                           8,521,871           8,509,611
fill-timing bound (grounded fill)          +0.078 ns           +0.113 ns
=========================================  ==================  ==================

The power goal is met with 2.66 mW to spare; the tree alone fell by 9.7 mW.
The register clock spread grew from 0.466 to 1.188 ns (sign-off's
``clock_skew_ns``, which no limit bounds), and the shift mode's port skew
from 0.263 to 0.745 ns (limit 1.2 ns): the sized tree and the balancing step leave the
registers' arrivals wider apart than the builder's all-buf_16 tree did.

5. Faults found in r12
======================

The following faults were found in r12's logs and its sign-off run:

- Shared ties on SRAM pins. ``flow/tie_share.tcl`` grouped the tied pins by
  instance name, eight to a cell, and kept the net of each group's first
  pin. A tie of release 1.1 that drives an SRAM pin also drives the pin's
  antenna diode, and the diodes (``sram_diode_*``) sort apart from their
  pins, so their groups kept nets that other groups kept too. In r12 one
  tie drove the A_DLY pins of all eight banks and eight diodes of other
  pins (16 loads, over the fanout limit of 8), and the A_BIST_EN, MEN, REN
  and WEN pins of bank 3 shared a tie with pins of bank 4. These nets ran
  across the die, and nine SRAM pins had 1.00 to 2.49 ns of slew for
  limits of 1.0 ns (A_DLY) and 0.595 ns (A_BIST_*) on every extraction of
  the repair rounds; repair_design does not mend a net that a tie drives,
  so the misses stayed to the end. The flow of the present commit leaves
  every tie that drives an SRAM pin alone: each keeps its pin and the
  pin's diode, as in release 1.1, and the other ties each drove one pin,
  so no kept net is shared. Trial t14 (section 6) has no slew, capacitance
  or fanout miss at global route.
- Names of the far-sink clock buffers. Repair round 1 moved the clock pins
  that slew over 0.140 ns at typical to a new buf_8
  (``split_far_clock_sinks`` in ``flow/eco.tcl``), named after the clock
  net. The delay nets of the tree's balancing step belong to the module of
  their clock gate, and insert_buffer puts the new net in the module of the
  loads and adds that module's path, so 12 such buffers got names with two
  module paths (for example ``u_link/u_out_fifo/u_sweep/u_solver/
  u_count_gate/delaynet_87_clk_pix_far_buf56989``). The views' extraction
  wrote their nets, but reading the SPEF back left them without parasitics,
  and ``make views`` stopped, as its check requires. The present commit
  gives insert_buffer the last part of the net's name only.
- Clock pin slew. The tree sizing runs before the balancing step, which
  then moved 1,640 sinks between the tree's nets, and the SRAM clock taps
  and the far-sink splits add loads too. The delay buffer
  ``u_sweep/u_solver/u_count_gate/delaybuf_89_clk_pix``, made a buf_2 by
  the sizing, ended up driving six registers and two buffers, and sign-off
  found 75 of 20,615 register clock pins over its 150 ps at typical (worst
  301 ps, ``u_sweep/result_ctx``). The present commit adds
  ``flow/clock_slew.tcl`` after the SRAM clock taps: every tree buffer
  whose loads slew over 0.15 ns at slow steps up one size a round, with
  the parasitics estimated again, until none does. On t14's clock tree
  database (section 6) it stepped up 42 buffers in three rounds (36, 5, 1).
- Hold. One scan path at fast, ``gen_bank[5] rd_data[21]`` to the SCD pin
  of ``rd_valid``, missed by 0.0017 ns in both modes, after round 3 had
  repaired hold to +0.030 ns on its estimate. Round 3's changes are not
  extracted again before fill; this stays open.
- Cell area. The repair rounds added 12,920 um2 after global route (480
  more hold delay cells than at global route, 7,800 um2), which took the
  cell area to 2,496,623 um2, 16,623 um2 over the goal.

6. Second attempt: flow of the present commit
=============================================

The flow of the present commit carries three mends of section 5 and one
change for area:

- ``flow/tie_share.tcl`` leaves the ties of SRAM pins alone: 1,544 tiehi
  pins on 193 cells, and 68 tielo pins on 9 cells, with about 1,110 tielo
  cells on SRAM pins kept, one a pin (the SRAM BIST inputs are tied low).
- ``flow/eco.tcl`` names the far-sink clock buffers from the last part of
  the clock net's name.
- ``flow/clock_slew.tcl`` steps up tree buffers whose loads slew over the
  target after the balancing step and the SRAM clock taps.
- ``flow/recover_power.tcl``, sourced at the start of ``flow/antenna.tcl``
  after the global route repair: ``repair_timing -recover_power`` with
  ``SCE_RECOVER_POWER`` = 100 (per cent of the paths with slack), then
  repair_design with the flow's margins, detailed placement, and the
  router following incrementally. The flow's own RECOVER_POWER step stops
  with STA-0103 on two corners (its report_power wants a scene; trial
  t11), so the hook takes its place.

The trials that judged these changes:

- e03 (``runs/e03_recover_power.tcl``, a timing session on the
  ``5_1_grt.odb`` of t10, which equals r12's, slow and fast corners,
  global-route parasitics, no routing): with 100 per cent, 5,926 cells
  were made smaller (3,301 buf_2 and 1,669 buf_4 to buf_1, among them the
  scan enable tree and 754 SRAM input buffers; 397 SRAM read-data buffers
  from buf_16 to buf_1, buf_2 or buf_4; 88 sdfrbpq_2 to sdfrbpq_1; gates of size
  2 to 1). The cell area went from 2,483,703 to 2,448,134 um2, the slew,
  capacitance and fanout misses from 12 to 603, and repair_design then
  took them to 11 for 4,766 um2, ending at 2,452,900 um2 (-30,803 um2).
  Setup stayed at -0.100 ns, TNS went from -0.523 to -2.548 ns, hold stayed
  +0.040 ns. Earlier sessions of the same steps with 50 and 75 per cent
  gave 2,468,230 and 2,468,047 um2 after repair_design (TNS -0.52 and
  -0.88 ns): the SRAM read-data buffers, which keep 0.70 ns of slack or
  more even as buf_8 (placement estimate on the same database), are stepped down only at 100 per cent. A setup margin of 0.2 ns
  (-setup_margin) changed nothing. The worst path from scan_en after the step kept 5.35
  ns of slack against its 40 ns bound.
- t13: the global route stage of the committed hook on t10's clock tree
  database (3 threads): 5,892 cells made smaller, 2,478,877 to 2,448,279
  um2 before the antenna repair, and at the end of the stage setup -0.100
  ns, TNS -2.285 ns, hold +0.041 ns, 2,451,586 um2, no overflow.
- t14: the flow of the present commit but for ``flow/clock_slew.tcl`` and
  the naming change (which acts only in the repair rounds) from
  r12's synthesis to global route at 3 threads. The clock tree stage gave
  1,458 hold buffers (r12: 2,216) and a register spread of 3.112 to 4.326
  ns at slow after balancing (r12: 3.364 to 4.591). At global route: no
  overflow, no slew, capacitance or fanout miss, setup -0.193 ns, TNS
  -5.328 ns, hold +0.038 ns, cell area 2,460,178 um2 (r12: 2,483,703).

With r12's growth after global route (12,920 um2), t14's placement would
end near 2,473,000 um2, 7,000 um2 under the goal; that margin is thin, and
t14's setup at global route (-0.193 ns, TNS -5.3 ns) is worse than r12's
(-0.100 ns, -0.52 ns) but better than release 1.1's at the same stage
(r10/w01, -0.238 ns, TNS -1.7 ns). The closure run of this flow (r13) is
the second attempt at the goals; it has not been run.

7. Open
=======

- Both goals are not met together, and r12 is not signed off: besides the
  cell area (16,623 um2 over), the SRAM tie slews, the clock pin slews, the
  views and one hold path failed. Release 1.1 stays the signed-off release.
- The second attempt (section 6) has been judged at global route only
  (t14, without ``flow/clock_slew.tcl``); its closure run r13 is next. Its
  estimated area margin is about 7,000 um2, and its setup at global route
  is worse than r12's.
- The last repair round's changes are not extracted again before fill,
  so a hold or setup miss that they leave is first seen by sign-off (the
  -0.0017 ns hold path of r12).
- The register clock spread of the sized tree (1.188 ns at slow) is 2.5
  times release 1.1's.
- The strict antenna deck, the cross-kit comparison, the activity count
  and the power census of the chain had not ended when this record was
  written. Added after it: they all passed (strict antenna deck 2,831 s,
  0 gates marked, none over a ratio of 220; cross-kit 484 words identical
  in value, clk_pix cycle and clk_host cycle; activity 31 s; power census
  201 s), and the chain ended with 21 steps passed and 2 failed (views
  and signoff).
- The 50 and 75 per cent figures of trial e03 come from earlier sessions
  of the same steps, not from the committed script.
