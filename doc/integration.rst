.. ===========================================================================
.. integration.rst    SCE data for the chip integrator
.. ===========================================================================

==========================================
SCE strip-centering engine: integration
==========================================

1. Block
========

The SCE is one flat hard block, ``sce``, on IHP SG13G2. It is a strip that is
placed between the camera receiver on the north side and the head-motion
controller on the south side. Its signals are routed on Metal2 to Metal5, its
supply pins are straps on TopMetal1, and TopMetal2 is left to the chip.

Every figure in this document names the run that made it, mostly in a Run
column of its table. Runs are those of the run table (SCE runs, section 1).
Release 1.5 of the block is the database of run r16 (``make signoff``
from a fresh clone of commit ``ab4494f`` with an empty build/), with the
views in ``views/`` and the configuration of commit ``bbb2e01``. Its RTL
differs from that of release 1.4 only in a simulation assertion, its
synthesized netlist and every database equal those of release 1.4 (run
r15) byte for byte, and its GDS equals r15's but for its dates. Releases
1.4 and 1.5 repair two RTL faults of release 1.2 (late table activation
after a ``pix_sop`` that closes an open pass, and a false host-side reset
bit after a pixel-side reset) and keep its flow, die, pins, SRAM rows,
supply straps and hand-off ports. The release run r16r ended in SIGNOFF
PASS (section 11). Release 1.3 (run r14, commit ``457e8c2``) failed
sign-off on one hold path. Release 1.2 was the database of run r13 (commit
``e45216b``, SIGNOFF PASS), release 1.1 that of run r10 and release 1.0
that of run r09 (section 11). Figures that name run r13 or r13r were not
measured again on r15 or r16 unless section 11 gives them, and the die,
pins and supply straps are those of run r02, which later runs keep.

The outline is given in the following table.

=======================  ==========================================  =====
Figure                   Value                                       Run
=======================  ==========================================  =====
die                      0 0 to 5,367.84 x 1,202.04 um (6.452 mm2)   r02
core                     7.68 7.56 to 5,360.16 x 1,194.48 um         r02
SRAM macros              8 x RM_IHPSG13_1P_512x64_c2_bm_bist         r02
signal routing layers    Metal2 to Metal5 (Metal1 inside cells)      r02s
supply pin layer         TopMetal1                                   r02s
power on the workload    38.53 mW at typ_1p20V_25C, SRAM accesses     r15r
                         counted (release 1.2: 36.99 mW)
=======================  ==========================================  =====

2. Pins
=======

2.1 Signal pins
---------------

The 126 signal pins lie on the north, south and west edges, and the east edge
has none. Each pin is a rectangle whose outer side lies on the die edge. North
and south pins are 0.30 um wide and 0.80 um deep on Metal2, and west pins
0.80 um deep and 0.30 um wide on Metal3. The pins of each edge are given in
the following table, in their order along the edge (west to east on the north
and south edges, south to north on the west edge). Positions are pin centers,
x on the north and south edges and y on the west edge.

=====  ======  ==========  ===============================================  ========  ========  =====
Edge   Layer   Pitch (um)  Pins in order                                    First um  Last um   Run
=====  ======  ==========  ===============================================  ========  ========  =====
north  Metal2  4.80        pix_valid, pix_sop, pix_sol, pix_eop             2,600.16  2,614.56  r02
north  Metal2  4.80        pix_data[0] to pix_data[31]                      2,619.36  2,768.16  r02
south  Metal2  4.80        host_in_valid, host_in_ready,                    2,523.36  2,681.76  r02
                           host_in_data[0] to host_in_data[31]
south  Metal2  4.80        host_out_data[31] to host_out_data[0],           2,686.56  2,844.96  r02
                           host_out_valid, host_out_ready
west   Metal3  8.40        scan_out[7] to scan_out[0]                       512.82    571.62    r02
west   Metal3  8.40        scan_in[7] to scan_in[0]                         580.02    638.82    r02
west   Metal3  8.40        scan_en, test_mode                               647.22    655.62    r02
west   Metal3  8.40        rst_host_n, clk_host                             664.02    672.42    r02
west   Metal3  8.40        clk_pix, rst_pix_n                               680.82    689.22    r02
=====  ======  ==========  ===============================================  ========  ========  =====

The north pin centers are at y = 1,201.64 um, the south ones at y = 0.40 um
and the west ones at x = 0.40 um.

2.2 Pin-order file
------------------

The flow reads the pin order from the pin-order file ``flow/sce.pins`` in the
floorplan step, and a change to it builds the floorplan again. Each line of
the file that is not a comment holds one group of pins, written as follows.

.. code-block:: text

   edge    layer    pitch_um    pins

The fields are separated by white space. Lines that begin with ``#`` and
empty lines are skipped. The rules of the format are given in the following
table.

===========  ===============================================================
Field        Rule
===========  ===============================================================
edge         ``north``, ``south`` or ``west``; any other word stops the flow
layer        routing layer of every pin of the group
pitch_um     distance from the preceding pin on the edge to each pin of the
             group, so the first pin of a group also keeps this distance
             from the last pin of the group before it
pins         one or more port names; a bus written ``name[a:b]`` expands
             from bit ``a`` to bit ``b`` in that order
===========  ===============================================================

The groups of one edge form one row in the order of the file, west to east
on the north and south edges and south to north on the west edge. A north or
south row is centered on the width of the die and a west row on the height of
the core, which faces the central channel. Pin centers are then moved to the
nearest track, 0.48 um in x and 0.42 um in y. The flow stops when a name in
the file is no port of ``sce`` or when a signal port is missing from the
file. The supply ports are not listed. The floorplan check (``make
check-floorplan``) then requires the ``pix_`` pins on the north edge, the
``host_`` pins on the south edge and the clock, reset, test and scan pins on
the west edge, all on Metal2 to Metal5.

2.3 Supply pins
---------------

The supply pins are the vertical TopMetal1 straps of the power grid. The two
nets alternate, each VDD strap 75.60 um east of a VSS strap. The straps are
given in the following table.

=====  =========  ======  =========  ===============  ==============  ==========  ==================  =====
Net    Layer      Straps  Width um   First center um  Last center um  Pitch um    y extent um         Run
=====  =========  ======  =========  ===============  ==============  ==========  ==================  =====
VSS    TopMetal1  36      4.00       27.68            5,319.68        151.20      6.93 to 1,195.11    r02
VDD    TopMetal1  35      4.00       103.28           5,244.08        151.20      7.34 to 1,194.70    r02
=====  =========  ======  =========  ===============  ==============  ==========  ==================  =====

The SRAMs are supplied through their own Metal5 grid, which joins the
TopMetal1 straps, so they have no supply pins of their own at the block's
edge.

2.4 Layers over the block
-------------------------

The block holds no shape on TopMetal2, and no signal net of the block is
routed above Metal5. The chip can therefore route over the block on TopMetal2
and connect its grid to the TopMetal1 straps from there.

3. Supply drop
==============

The block's static drop from its TopMetal1 pins to its cells is given in the
following table. It was computed with every strap taken as an ideal supply
over its whole pin shape, at the power of the testbench workload.

=====  ===========  ======  ================================  =====
Net    Drop         mV      Power                             Run
=====  ===========  ======  ================================  =====
VDD    0.115%       1.38    37.0 mW, workload, typ_1p20V_25C  r13r
VSS    0.111%       1.33    37.0 mW, workload, typ_1p20V_25C  r13r
=====  ===========  ======  ================================  =====

The limit of 2.5% (30 mV of 1.2 V on each rail) applies at the cells, so the
block's own drop adds to the drop of the chip's grid up to the straps. With
the figures of run r13 the chip's grid can take up to 2.38% (28.6 mV) at the
straps. The chip must feed every strap along its length, because a strap fed
only at its ends adds the drop along it (SCE strip-centering engine:
specification, section 4.4). The block's drop scales with its current, and
would be about 0.62% at the 200 mW that the specification took for the strap
pitch.

4. Clocks and port budgets
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods and
uncertainties in the two modes are given in the following table.

========  =====  ==========  =================  ================
Clock     Mode   Period ns   Setup uncertainty  Hold uncertainty
========  =====  ==========  =================  ================
clk_pix   func   8.47        0.25 ns            0.05 ns
clk_host  func   20.0        0.60 ns            0.05 ns
clk_pix   shift  40.0        0.25 ns            0.05 ns
clk_host  shift  40.0        0.60 ns            0.05 ns
========  =====  ==========  =================  ================

Paths between the clocks end in synchronizers or in FIFO words that the
synchronized pointers have settled. Inside the block they are bounded by one
``clk_pix`` period and have no hold check. The chip has no timing relation to
keep between the two clocks.

4.2 Insertion delay
-------------------

The mean clock arrival at the block's registers, counted from the clock pin,
is given in the following table for balancing with the chip's tree. The
figures come from sign-off's own extraction and are the same in both modes.

========  ================  ===============  ================  =====
Clock     slow_1p08V_125C   typ_1p20V_25C    fast_1p32V_m40C   Run
========  ================  ===============  ================  =====
clk_pix   3.545 ns          2.295 ns         1.593 ns          r13r
clk_host  2.193 ns          1.444 ns         1.006 ns          r13r
========  ================  ===============  ================  =====

The flow's own clock report (``make clock-report``) reads 3.619 ns and 2.222
ns at the slow corner on the flow's extraction (run r13). Release 1.1 had
3.600 and 2.385 ns at slow (run r10r); a chip tree balanced to release
1.1 must be balanced again. The ratio of the
insertion delays between the corners differs from the chip tree's in general,
so a balance made at one corner must be checked at the others.

The registers at the ports are clocked close to the mean arrival. Their
largest offset from it in the functional mode is given in the following
table.

========  ================  ===============  ================  =========  =====
Clock     slow_1p08V_125C   typ_1p20V_25C    fast_1p32V_m40C   Limit      Run
========  ================  ===============  ================  =========  =====
clk_pix   0.199 ns          0.124 ns         0.086 ns          0.5 ns     r13r
clk_host  0.114 ns          0.077 ns         0.059 ns          0.6 ns     r13r
========  ================  ===============  ================  =========  =====

4.3 Port budgets
----------------

A port budget counts from the mean clock arrival at the block's registers,
that is the clock edge at the block's clock pin plus the insertion delay of
section 4.2. An input budget is the time after that edge by which the chip
must deliver the data to the pin. An output budget is the time before the
next edge that the chip's path from the pin takes. The minimum budgets are
0.0 ns, so an input must stay stable until the edge reaches the block's
registers, and an output can change as soon as it has. The budgets are given
in the following table.

==============================================  ========  =====  =============  ==============
Ports                                           Clock     Mode   Input max, ns  Output max, ns
==============================================  ========  =====  =============  ==============
pix_valid, pix_sop, pix_sol, pix_eop, pix_data  clk_pix   both   3.4            .
host_in_valid, host_in_data, host_out_ready     clk_host  both   9.0            .
host_in_ready, host_out_valid, host_out_data    clk_host  both   .              9.0
scan_in[6:0], scan_out[6:0]                     clk_pix   func   3.388          3.388
scan_in[7], scan_out[7]                         clk_host  func   8.0            8.0
scan_in, scan_out                               both      shift  16.0           16.0
==============================================  ========  =====  =============  ==============

Every input is driven by an ``sg13g2_buf_4`` in the analysis, clocks
included, and every port carries a load of 10 fF. The sign-off configuration
requires at least 3.388 ns on every scan port in the functional mode, and the
constraints give chain 7 40% of the ``clk_host`` period there.

Functional mode holds ``test_mode`` and ``scan_en`` at 0 by case analysis.
Shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so that its
network (the scan flops' SE pins and the clock gates' test enables) and the
capture paths are timed at the 40 ns shift rate. ``scan_en`` is a ``clk_pix``
input there with the scan ports' 16 ns budget, and its paths into the
``clk_host`` flops of chain 7 are bounded by the 40 ns shift period with the
clock latency counted on both sides. The flow constraints, which time
``clk_pix`` at 8.47 ns, bound every ``scan_en`` path by the same 40 ns so that
the repair works to the shift mode's requirement. The
resets have no port budget. Their paths inside the block are bounded by one
``clk_pix`` period of the mode and have no hold check.

5. Resets
=========

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own domain. The other domain sees it through a
synchronizer and applies it as a synchronous clear. The reset ports are
given in the following table.

==========  ======  ===============================  ==========================================
Port        Active  Release                          Minimum low time
==========  ======  ===============================  ==========================================
rst_pix_n   low     two ``clk_pix`` stages           8 cycles of ``clk_pix`` and 8 of
                                                     ``clk_host``, both clocks running
rst_host_n  low     two ``clk_host`` stages          8 cycles of ``clk_pix`` and 8 of
                                                     ``clk_host``, both clocks running
==========  ======  ===============================  ==========================================

At the nominal rates the minimum is 160 ns. ``host_in_ready`` rises at most
12 ``clk_host`` cycles after the later reset is released. In test mode the
synchronizers are bypassed and the reset ports reach every register with a
reset directly, so the tester must hold both resets released while it shifts. The
effect of each reset is given in the interface document (SCE strip-centering
engine: interface, section 3.2).

6. Modes and scan
=================

6.1 Modes
---------

The two timed modes are defined in the following table.

=====  =========  =======  ============  ============
Mode   test_mode  scan_en  clk_pix       clk_host
=====  =========  =======  ============  ============
func   0          0        8.47 ns       20 ns
shift  1          free     40 ns         40 ns
=====  =========  =======  ============  ============

Shift mode covers shift and stuck-at capture at the 40 ns shift rate, since
``scan_en`` is free there. Capture at the functional rates is not a mode of
its own in sign-off and was not timed separately.

6.2 Scan chains
---------------

The block has eight scan chains, stitched by placement. Chains 0 to 6 are on
``clk_pix`` and chain 7 on ``clk_host``. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and no chain ends on the first stage of a
synchronizer. The chains are given in the following table, with the wire
length that the stitching estimates from the placement.

=====  ========  ======  ========  =====
Chain  Clock     Flops   Wire um   Run
=====  ========  ======  ========  =====
0      clk_pix   2,859   65,082    r02
1      clk_pix   2,859   43,552    r02
2      clk_pix   2,859   43,406    r02
3      clk_pix   2,859   47,516    r02
4      clk_pix   2,859   50,878    r02
5      clk_pix   2,859   46,806    r02
6      clk_pix   2,858   67,741    r02
7      clk_host  603     21,914    r02
=====  ========  ======  ========  =====

The chains hold all 20,615 flip-flops of the final netlist (run r03s). Shift
runs at 25 MHz on both clocks, so a full load of the longest chain takes 2,859
cycles (114.4 us). The state of scan test on the final database is given in
the following table.

============================================  ===========================================  =====
Item                                          State                                        Run
============================================  ===========================================  =====
shift through every chain (make scan-shift)   8 of 8 chains pass at zero delay; the        r03
                                              self-test with one link broken fails
                                              chain 0
shift mode setup                              +21.66 ns at slow                            r03s
shift mode hold                               +0.030 ns at fast, +0.046 ns at typical      r03s
test patterns and fault coverage              not generated, not measured                  .
============================================  ===========================================  =====

The equivalence checks of sign-off compare the netlists with ``scan_en`` and
``test_mode`` at 0 and do not compare ``scan_out``.

7. SRAM test pins
=================

The SRAM macros have a BIST port, which the block ties inactive, so the chip
has no access to it. The tied pins are given in the following table.

===========  ==========  ===============================================
Pin          Tied to     Effect
===========  ==========  ===============================================
A_BIST_EN    0           the functional port drives the macro
A_BIST_CLK   0
A_BIST_MEN   0
A_BIST_WEN   0
A_BIST_REN   0
A_BIST_ADDR  0
A_BIST_DIN   0
A_BIST_BM    0
A_DLY        1           as the macro datasheet asks
===========  ==========  ===============================================

The macros are not on the scan chains, and the block has no memory test of
its own.

8. Interface rules
==================

The chip must keep the rules in the following table. They are given in full
in the interface document (SCE strip-centering engine: interface, sections
3 and 4).

=====================================================================  ==============================================
Rule                                                                   Effect when broken
=====================================================================  ==============================================
``test_mode`` and ``scan_en`` at 0 in normal operation                 ``test_mode`` bypasses the reset
                                                                       synchronizers, ``scan_en`` opens the clock
                                                                       gates and selects the scan inputs
each reset low for 8 cycles of each clock, with both clocks running    the reset is not sure to clear both sides of
                                                                       the link FIFOs
``pix_sop`` at least 128 ``clk_pix`` cycles after the previous pass    the points of the new pass's first lines are
                                                                       undefined, and every window still gets its
                                                                       answer; a ``pix_sop`` that closes an open
                                                                       pass can activate the new table later, and
                                                                       edits are answered ``BUSY`` until then
every line exactly 256 beats                                           the points of the windows on that line are
                                                                       undefined, and every window still gets its
                                                                       answer
host logic that samples ``host_in_ready`` and ``host_out_valid`` is    its flops can sample the asynchronous fall of
reset with ``rst_host_n``                                              these outputs at ``rst_host_n``
=====================================================================  ==============================================

Bit 9 of the RESET status (host-side reset) is set when a host-side reset
ends while the pixel side is out of reset. When the chip releases the two
resets within two ``clk_pix`` cycles of each other, for example from one
reset source, bit 9 can read either value. Host software must then not use
bit 9 to tell which resets were applied.

9. Layout state of the GDS
==========================

The fill, antenna and deck state of the GDS of run r13 (release 1.2) is
given in the following table.

===================  ===================================================  =====
Item                 State                                                Run
===================  ===================================================  =====
filler cells         ``sg13g2_fill_1`` to ``sg13g2_fill_8`` in the rows   r13
decap cells          none, since the kit's decap cells break M1.b         r13
density fill         Metal1 to TopMetal1 (1 to 5 um shapes) and Activ;    r13
                     none on TopMetal2 (table below)
TopMetal2            no shapes (``make check-tm2``)                       r13
antenna check        0 nets break an antenna rule (sign-off)              r13r
strict antenna deck  pass: 4 gates marked, worst ratio 200.6, none over   r13
                     the accepted 220
DRC                  clean in the kit's main rules (590 rules); the       r13r
                     density rules were not run; the extra rules
                     not run on the r13 GDS (below); SRAM macros as
                     black boxes
LVS                  clean: 364,475 instances, 118,672 nets, 128 ports;   r13r
                     SRAM macros as black boxes
===================  ===================================================  =====

The kit's density rules judge a whole chip. They ask 25 to 70% TopMetal2
(TM2.c) over the block's extent, and TopMetal2 belongs to the chip, so
sign-off of the block leaves them out (``density = false``). The chip must
run the kit's density rules after its TopMetal2 work, with its own fill over
the block where a rule asks for it. The block's own fill, as the fill stage
counts it from its own shapes (fill alone, in per cent of the core area,
5,352.48 x 1,186.92 um, without the wires and cells under it), is given in
the following table.

=========  ===========  ============
Layer      Fill shapes  Fill density
=========  ===========  ============
Metal1     241,544      8.71%
Metal2     387,063      23.16%
Metal3     282,530      19.90%
Metal4     310,023      26.26%
Metal5     318,932      31.10%
TopMetal1  50,673       39.88%
TopMetal2  none         none
=========  ===========  ============

Fill is left out within 1.5 um of the wires of nets on setup paths within
0.6 ns of failing at slow, and on the layers above and below for those
within 0.5 ns (41,894 shapes in r13, up to 0.83% of the die on a layer).
With an earlier fill of the same rules, the kit's density deck passed every
metal from Metal1 to TopMetal1 (36 to 42%), Activ (36.1%) and GatPoly
(23.2%) on the r03 database, in the global rules and in every 800 um
window; it was not run on later GDS files. Sign-off leaves the kit's extra
DRC rules out of the block's run, as a release of over 10,000 cells does.
Their separate run (``signoff/sce_drc_extra.toml``, 862 rules with the main
ones, SRAM macros as black boxes) passed on the r15 GDS of release 1.4
(sha256 73e222c2...babc323e) with no marker, in 2 h 36 min on 3 jobs
(runs/r15_drc_extra.txt). The r16 GDS of release 1.5 equals it but for its
dates, and the rules were not run on it again. The chip should run the
extra rules on its own GDS.

Neither the flow's extraction nor sign-off's sees the fill. Drawn as
grounded metal (``make fill-timing``, an upper bound, since the fill
floats), the fill takes setup at slow in the functional mode from +0.105 to
+0.043 ns (r13): no endpoint fails, and the worst, ``gen_lane[0]
square_part[72]``, loses 0.062 ns (release 1.1, r10: +0.094 to +0.078 ns). In release 1.0 (r09) the bound failed at
-0.057 ns on ``gen_lane[0] sin_x_part[64]``; the fourth attempt buffered
that path's slow driver. The chip's own timing of the block with fill need
not allow more than these figures.

The strict antenna deck (the kit's deck that does not count a driver that
only a higher metal joins) passes on the r13 GDS, with four gates at
ratios of 200.2 to 200.6 (at 613.9, 284.0 to 286.8 um and 856.4, 477.0 to
479.5 um). The chip's antenna check
cannot see the gates behind the block's input pins, because OpenROAD's LEF
abstract gives its pins no antenna areas. The chip should therefore place a
diode on each net into the block or check its own GDS with the strict
antenna deck.

10. Views
=========

The timing and layout views of the block are built from the final database
by ``make views``. They are listed in the following table.

================  ======================================================
View              Content
================  ======================================================
Liberty           timing model of the block, one file for each of
                  slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
LEF               abstract with the outline, the signal and supply pins
                  and the obstructions
SDC               clocks and port budgets of the block
netlist           gate-level Verilog of the final database
SPEF              parasitics extracted from the final database
================  ======================================================

The views in views/ are those of run r13, release 1.2 (flow commit
``004481d``, views committed at ``e45216b``). The checks of the views are
given in the following table.

==========================  ===============================================  ===================================
Check                       Comparison                                       State
==========================  ===============================================  ===================================
rebuilt (sign-off)          committed views against views built afresh,      r13r: pass, 9 of 9 items
                            Liberty figures within 1%
pin check (own)             LEF pins against the pin-order file              r13: pass, 126 signal pins
hand-off SDC (own)          hand-off SDC against the project's SDC, worst    r13: pass (``make views-compare``)
                            slack and 15 ports, each mode and corner
==========================  ===============================================  ===================================

10.1 Margin for a chip that times the models
--------------------------------------------

``make views-compare`` also times each Liberty model in a wrapper beside the
flat netlist with its SPEF, with the same port constraints, once with the
SDC's 5% derates and once without. Without derates, model and flat timing
agree to 1 ps on every data input and output. With the derates the models
are optimistic, since a model holds its setup and hold checks as fixed
values that a chip's derate does not reach. Their resets are optimistic in
any case: the reset bound (``set_max_delay -ignore_clock_latency``) leaves
out the clock latency that the model's reset checks fold in. The margin that
a chip must add when it times the models, the largest model-minus-flat slack
of the r13 database (``scripts/views_margin.py`` on ``build/views/compare.txt``),
is given in the following table in ns. Positive figures are optimism of the
model.

===============================  ===========  ===========  ===========
Ports, check                     slow         typical      fast
===============================  ===========  ===========  ===========
inputs (pix, host, scan), setup  0.237        0.151        0.103
inputs, hold                     0.231        0.146        0.100
outputs (host, scan), either     0.001        0.001        0.001
``rst_pix_n``, ``rst_host_n``,   2.380 func,  1.547 func,  1.079 func,
recovery (model's setup arc)     3.837 shift  2.459 shift  1.686 shift
===============================  ===========  ===========  ===========

The same figures hold in both modes for the data ports. A chip that times
the models with derates must therefore tighten its checks at the block's
inputs by these margins, or time the block flat from ``sce.v`` and the SPEF
files. The resets must be timed flat, or with the block's internal clock
insertion (up to 3.84 ns at slow) added to their requirement. The models
have no removal arc on the resets; sign-off times removal in the flat
netlist (+0.522 ns at fast in r13r; +0.340 ns in r10r).

11. Sign-off state
==================

Release 1.5 is the database of run r16, which equals that of release 1.4
(run r15) byte for byte. Its release run (run r16r, ``signoff run
--release`` on the r16 build at commit ``bbb2e01``, views committed) ended
in SIGNOFF PASS: 30 checks passed, the goals and the record among them;
lock, frozen, levels and faults not applicable. Its check items read as
those of r15r (release 1.4) but for coverage, which counts the lines of
the new assertion. The figures are given in the following table, with
those of release 1.3 (run r14s), which failed on one hold path that the
fourth repair round mended.

======================================  ==========================================  ==========================================
Figure                                  r16r (release 1.5), as r15r (1.4)           r14s (release 1.3, not signed off)
======================================  ==========================================  ==========================================
setup WNS at slow, func / shift         +0.102 / +8.723 ns, TNS 0 in both modes     +0.102 / +8.723 ns, TNS 0 in both modes
setup WNS, func, typical / fast         +3.193 / +3.859 ns                          +3.192 / +3.859 ns
hold WNS, fast / typical / slow         +0.017 / +0.042 / +0.049 ns (both modes)    -0.0047 / +0.042 / +0.049 ns (both modes)
slew, capacitance, fanout               no miss at any corner                       no miss at any corner
clock-pin slew at typical               124.1 ps (limit 150)                        124.2 ps (limit 150)
mean register clock arrival at slow     3.769 ns (clk_pix), 2.056 ns (clk_host)     3.769 ns (clk_pix), 2.056 ns (clk_host)
port skew, func, slow                   0.256 ns (clk_pix), 0.075 ns (clk_host)     0.256 ns (clk_pix), 0.076 ns (clk_host)
power, workload, typical                38.53 mW (SRAM accesses counted)            38.53 mW (SRAM accesses counted)
cell area                               2,458,381 um2                               2,458,350 um2
IR drop                                 0.117% (VSS), 0.172% (VDD)                  0.117% (VSS), 0.172% (VDD)
DRC / LVS                               clean (main rules) / clean, 367,706         clean (main rules) / clean, 367,706
                                        instances                                   instances
DRC, extra rules (separate run)         clean, 862 rules, on the r15 GDS            not run
setup at slow with grounded fill        +0.042 ns (``make fill-timing``, r16)       +0.042 ns (``make fill-timing``, r14)
======================================  ==========================================  ==========================================

The own checks of the r16 chain passed, the strict antenna deck (2 gates
marked, none over a ratio of 220), the fill-timing bound and the
cross-kit comparison among them (runs/r16_closure.rst, section 5). The
kit's extra DRC rules passed on the r15 GDS, which the r16 GDS equals but
for its dates (section 9).

Release 1.2 is the database of run r13, the closure run from a fresh clone
of commit ``004481d`` with an empty build/. Its release run (run r13r,
``signoff run --release`` with the r13 views committed, commit
``e45216b``) ended in SIGNOFF PASS: 30 checks passed, the goals and the
record among them; lock, frozen, levels and faults not applicable (the
lock is compared in the project's own checkout). The chain's own sign-off run on the same build
before the views were committed (run r13s) failed only on the comparison
with the views of release 1.1, and met both goals of release 1.2 (power on
the workload at most 40.9 mW with the SRAM accesses counted, cell area at
most 2,480,000 um2). Every own check of the r13 chain passed, the
fill-timing bound among them. The figures of both releases are given in
the following table.

======================================  ==========================================  ==========================================
Figure                                  r13r (release 1.2)                          r10r (release 1.1)
======================================  ==========================================  ==========================================
setup WNS at slow, func / shift         +0.105 / +10.444 ns, TNS 0 in both modes    +0.094 / +17.578 ns, TNS 0 in both modes
setup WNS, func, typical / fast         +3.226 / +3.989 ns                          +3.212 / +4.016 ns
hold WNS, fast / typical / slow         +0.019 / +0.047 / +0.054 ns (both modes)    +0.015 / +0.086 / +0.134 ns (both modes)
slew, capacitance, fanout               no miss at any corner                       no miss at any corner
clock-pin slew at typical               117.5 ps (limit 150)                        121.1 ps (limit 150)
power, workload, typical                36.99 mW (SRAM accesses counted)            47.57 mW (48.18 with the SRAM accesses)
cell area / utilisation                 2,475,832 um2 / 57.87%                      2,609,967 um2 / 59.98%
IR drop                                 0.111% (VSS), 0.115% (VDD)                  0.127% (VSS), 0.120% (VDD)
DRC / LVS                               clean (main rules) / clean                  clean (main rules) / clean
DRC, extra rules (separate run)         not run                                     clean, 862 rules (runs/r10_drc_extra.txt)
setup at slow with grounded fill        +0.043 ns (``make fill-timing``, r13)       +0.078 ns (``make fill-timing``, r10)
======================================  ==========================================  ==========================================

Release 1.1 is the database of run r10 (commit ``8a7e560``; runs r10r and
r10s, SIGNOFF PASS). A rebuild of commit ``fec74db`` from a fresh clone with an empty build/
(run r11) gave every database and view of r10 byte for byte; its GDS
equals the release GDS record by record but for the dates of its BGNLIB
and BGNSTR records, so its sha256 differs. A chip that checks the block's
GDS by sha256 should take the release's file, or compare records with
``scripts/gds_compare.py``. The chain of r11 passed every step, its own
sign-off step (SIGNOFF PASS, the figures of r10r above) included.

Release 1.0 was the database of run r09 (the closure run r08 restarted
from its third repair round; runs r09s and r09r, SIGNOFF PASS), whose
fill-timing bound failed at -0.057 ns on one endpoint. Releases 1.1 and
1.2 replace it; their die, pins, supply straps and hand-off ports are the
same.

Items that sign-off of the block does not judge, and which the chip must
therefore take up, are the kit's density rules, the extra DRC rules on
the chip's GDS (section 9), the fill's coupling in timing, up to 0.062 ns on
the worst lane path at slow in release 1.2 (section 9), and the margins of
the timing models (section 10.1).
