.. ===========================================================================
.. r06_trial.rst    Closure changes tried from the floorplan
.. ===========================================================================

=====================================================
Run r06: closure changes tried on the fixed sweep RTL
=====================================================

Run r06 takes the netlist of run r05 (same RTL and synthesis settings) from
the floorplan through the committed flow of commits ``3371b12``, ``00547f9``
and ``df64e34``, on 12 threads in every stage. It tries the changes that
each of the causes behind the r05 misses asked for. It was restarted four
times before it ran through, each time at the stage that the fix changed;
those faults and their fixes are in section 2. It is a trial, not the
closure run: synthesis was copied from r05, and the chain did not start
from an empty build.

1. Changes
==========

- ``scan_en`` is free in shift mode, where it is timed at the shift rate with
  the scan ports' 16 ns budget, and the flow SDC bounds every ``scan_en``
  path by the 40 ns shift period instead of ``clk_pix``'s 8.47 ns.
  Sign-off's sdc, constrained, exceptions, crossings, clocks and slack
  checks on the r05 database with these constraints: all pass but the known
  r05 misses; shift setup +18.58 ns at slow; timed endpoints 123,572 to
  144,530.
- The SRAM pin cells are placed right after the power grid, fixed, at the
  free site nearest each pin in the rows outside the halo (farthest 33.6 um,
  x plus y). A_DOUT gets a buf_16, so that no repair can grow it into its
  neighbour.
- The hold repair runs with the SRAM pin nets released. RSZ-3009 came from
  the hold repair mending an SRAM input endpoint whose load sits on a
  dont_touch net. Buffers put between a pin and its pin cell are moved
  behind the cell afterwards.
- Every repair before routing keeps 20% under the slew and capacitance
  limits.
- The antenna diodes of the global-route stage took 49 nets over the fanout
  limit (up to 16 diodes on a net of the command registers). Such nets are
  now split and given their own diodes before detailed routing.
- The routed repair has two rounds, counts fanout with the diodes, and
  keeps 20% margins.
- Fill within 1.5 um of the wires of nets on paths within 0.4 ns of failing
  at slow is removed.

2. Faults met on the way
========================

The following table gives each stop of the trial, its cause and its fix.

=====================  ==============================================  ============================================
Stage                  Stop                                            Fix
=====================  ==============================================  ============================================
floorplan (grid)       a hook's shared variables were locals           ``global`` in sram_pins.tcl
global placement       RSZ-3006: repair_design cannot split a net      the pin buffers are not dont_touch; only
                       with a dont_touch load (the pin buffers)        their pin nets and the diodes are
scan stitching         the A_CLK diode stood on the clock network      diodes are passed over in the clock walk
clock tree             the tree builder moved the A_CLK diode as a     the A_CLK diode joins the SRAM's own clock
                       sink (ODB-0370 on a dont_touch cell)            net once the tree is built
global route           49 nets over the fanout limit after the         nets split after the antenna repair
                       antenna repair, found before detailed routing
global route           EST-0104 for repair_design on global-route      placement parasitics for that pass
                       parasitics after repair_antennas
global route           signal 11 in the router's callback when the     incremental routing started before the
                       incremental route began after the repair        repair
=====================  ==============================================  ============================================

3. Stages
=========

The stages ran on 12 threads. Their figures are given in the following
table, with those of run r05 beside them. Slack is at the slow corner in the
flow SDC, on the flow's own estimates up to global route and on the repair
stage's extraction after it. The wall times are those of the last, complete
attempt of each stage.

=======================  =======================================  ======================================  ==========
Stage                    r05                                      r06                                     r06 wall
=======================  =======================================  ======================================  ==========
SRAM pin cells           after the tree repair; legalization      after the grid, fixed; farthest 33.6    5 s
                         pushed 57 cells beyond 60 um             um from the pin (x plus y)
global placement         setup -0.134 ns                          (same netlist, same settings)           7 min
clock tree and repair    setup -0.21 ns, 1,053 hold buffers       setup -0.20 ns, 1,249 hold buffers,     6 min
                                                                  57 moved behind their pin cells, no
                                                                  RSZ-3009
global route             overflow 0, setup -0.237 ns, hold        overflow 0 (Metal2 52.1%, Metal3        13 min
                         +0.050 ns; 45 nets over the fanout       49.1%), setup -0.238 ns, hold +0.038
                         limit (diodes) left to the repair        ns; 84 buffers in three passes for
                                                                  diode loads, 1 net over the limit left
detailed route           0 markers, 80 min on 8 threads           0 markers, 70 min on 12 threads         70 min
repair, round 1          extracted -0.413 ns; 80 buffers          extracted -0.822 ns, TNS -11.3 ns,      25 min
                                                                  hold -0.038 ns, 10 misses; 38
                                                                  buffers, 148 hold buffers, 22 diodes,
                                                                  412 nets routed again
repair, round 2          extracted -1.140 ns                      extracted -0.305 ns, TNS -0.46 ns,      32 min
                                                                  hold +0.026 ns, 24 misses; 6
                                                                  buffers, 2 hold buffers, 32 nets
=======================  =======================================  ======================================  ==========

The worst path of the round 1 extraction ran from ``u_ingest/pick[13]``
to ``staged_last_index[7]`` of the edge slots: a buf_1 that the diode-load
pass of global routing added drove 259 fF at 1.33 ns of slew, since that
pass estimates from the placement. Round 1 mended it. The misses of round 2
were round 1's own fanout buffers on the command registers' data nets
(``data_q[38]``, ``data_q[51]``), which drove up to 460 fF for 300: the
routed repair had sized them without wires (EST-0027), as in run r05.

4. Repair with estimated wires (r06b)
=====================================

For that cause the repair now puts placement estimates with the fitted
layer RC underneath the extracted parasitics (commit ``8fee96e``). Run r06b
repeated the repair from the routed database of r06 with it. Round 1
found the same -0.822 ns and repaired 403 nets. Round 2 then extracted
+0.059 ns setup, TNS 0, hold +0.016 ns, and two nets over the fanout limit
(12 and 10 loads, diodes of the router's antenna repair included), where
r06 had had -0.305 ns and 24 misses. So round 1 now leaves no setup, slew
or capacitance miss. Round 2 did not end as a round with nothing to do,
because of those two nets. Its repair first stopped at once with EST-0104
(inconsistent parasitics state) in repair_design, which round 1 had passed
after an insert_buffer. With the estimates taken once the incremental route
has begun (commit ``0f9f070``), round 2 mended the two nets (2 hold buffers,
13 nets routed again). The r06b database then ran through fill and GDS;
its sign-off was not run, and its views were built but not committed, since
their headers name the build folder (``build/orfs_r06b``).

5. Sign-off timing of the r06 database (r06s)
=============================================

Sign-off ran its slack, clocks and electrical checks on the final database
of r06 (``signoff run --only slack,clocks,electrical``, 6 cores). The
figures are given in the following table, with those of r05s beside them.
The only failing items were the two pending rows of r05, under which
nothing failed any more; they are removed.

==========================================  ======================  ======================
Figure                                      r05s                    r06s
==========================================  ======================  ======================
setup, func, slow / typical / fast (ns)     -0.064 / +3.099 /       +0.035 / +3.193 /
                                            +3.846                  +3.904
setup, shift, slow (ns)                     +21.755 (scan_en held)  +17.588 (scan_en free)
hold, fast / typical / slow (ns)            +0.030 / +0.076 /       +0.026 / +0.082 /
                                            +0.105                  +0.135
slew, capacitance, fanout misses            0, 1 (301 fF), 0        0, 0, 0
clock-pin slew at typical (ps)              111.3                   121.0
clocks check                                16 of 16                16 of 16
mean register clock arrival at slow,        3.414 / 2.376           3.601 / 2.387
clk_pix / clk_host (ns)
==========================================  ======================  ======================

The lane path of r05 (``side_residual[9]`` to ``cross_high[20]``) is set by
its logic: 24 cells, most of its 7.7 ns in a221oi, nor4 and mux4 stages,
with no wire over 77 fF. With the scan-enable paths out of the way, the
repair stage sized it up (the round 1 extraction of r06 read it at -0.03 ns, and
round 1 repaired it), and sign-off now finds no failing setup endpoint.

6. SRAM pins and fill on the r06 database
=========================================

``make sram-check`` passes in full on the final database of r06: A_DOUT
worst 25.6 fF at slow (target 55 fF), input slew worst 0.160 ns (target
0.45 ns), one cell on each of the 480 used A_DOUT pins, and every one of
the 1,120 functional inputs with its driver (farthest 31.2 um, at
``A_ADDR[4]`` of bank 0) and its diode within 60 um. In r05 legalization had
pushed 57 cells beyond 60 um.

The fill keepout removed 17,339 shapes within 1.5 um of the wires of 1,135
nets on 371 paths (84 endpoints) within 0.4 ns of failing: 0.25% of the die
on Metal2, 0.27% on Metal3, 0.12% on Metal4 and 0.08% on Metal5. Density
was not checked on this database. ``make fill-timing`` then gave the
following setup figures at slow in the functional mode. They are the upper
bound of the fill's coupling, since the fill is drawn as grounded metal.

=============================  ==========  ==========  ===============
Extraction                     WNS (ns)    TNS (ns)    Failing
=============================  ==========  ==========  ===============
without fill (sign-off's)      +0.035      0           0
fill as grounded metal         -0.273      -1.129      15
=============================  ==========  ==========  ===============

The worst endpoint with grounded fill is ``gen_lane[0] sin_x_part[64]``
(+0.035 ns without fill), then lane and packer endpoints. The keepout on the
wire's own layer does not cover the coupling to the layers above and below.
On the r05 database, clearing those as well took the fill's cost on the
worst path from 0.106 to 0.034 ns but removed 3.6 times the fill, which the
density margin of Metal2 (about 1.2%) may not allow. The miss stands under
an own pending row (``own:fill_timing``).

7. Not run
==========

On the r06 and r06b databases the following were not run: the full
``signoff run`` (equivalence, gate-level runs, crossings, structure, grid,
IR drop, DRC with the density rules, LVS, power, the views and their
rebuilt check), the scan shift, the clock report, the four-state reset run
and the strict antenna deck. The chain's wall time was not measured in one
sequence, since the stages were restarted.

The routed picture of the r06 database is ``r06_final.png`` and its
placement by unit ``r06_units.png`` (``make picture``, ``make
unit-picture``). The pin cells stand in the rows along each bank's pin edge.
