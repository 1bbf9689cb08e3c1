.. ===========================================================================
.. spec.rst    SCE specification: units, clocking, floorplan, budgets
.. ===========================================================================

==========================================
SCE strip-centering engine: specification
==========================================

1. Design
=========

The SCE is one flat block, ``sce``, on IHP SG13G2. Its external behaviour is
given in the interface document (SCE strip-centering engine: interface). This
document gives the units and their connections, the pipeline, the clocks and
resets, the floorplan and the budgets. The sky130 build of the same RTL, with
its own memory and clock-gate wrappers, is a synthesis reference.

2. Units
========

2.1 Unit list
-------------

The block is built from the units in the following table. Each module is in
``rtl/`` in a file of its own name; the kit wrappers are in ``rtl/kit/ihp/``
and ``rtl/kit/sky130/``.

======================  ==========================================================
Module                  Function
======================  ==========================================================
sce                     top: ports, reset and scan wiring, unit instances
sce_pkg                 shared constants and widths
sce_reset               reset synchronizers, test bypass, cross-domain clears
sce_sync                synchronizer wrapper (flip-flop chain)
sce_clock_gate          clock-gate wrapper (kit cell)
sce_sram                one 512x64 bank (kit macros)
sce_async_fifo          Gray-pointer FIFO between clk_pix and clk_host
sce_link                both link FIFOs and the host handshakes
sce_parser              host packets into table edits and commits
sce_config              shadow and active tables, commit check, generation
sce_window_state        pending, skip and report flags, capture table, fit queue
sce_packer              status and result packets into the output FIFO
sce_ingest              pixel port, pass and line tracking, slot selection
sce_edge_slot           per-slot edge search over the beat stream (four instances)
sce_point_writer        end-of-line points, fractions and store writes
sce_sched               bank wheel, row counters, lane requests, command registers
sce_bank                read register at the SRAM pin edge (eight instances)
sce_return              read return buses and return registers by lane
sce_lane                fit lane (``N_LANES`` instances)
sce_sweep               fit contexts, sweep sequencing and sum collection
sce_solver              normal-equation solve and update
sce_divider             serial divider of the solver
sce_cordic              serial cosine and sine
======================  ==========================================================

2.2 Conventions
---------------

Every register of the ``clk_pix`` domain has the asynchronous active-low
reset ``rst_n`` (the synchronized pixel-side reset); those of ``clk_host`` have
the synchronized host-side reset. The FIFO entries and the two chains that
bring each reset port into the other domain have no reset. A register group with a common enable of 8
bits or more is clocked through ``sce_clock_gate``, whose test enable is the
port ``scan_en``; every module with such groups has a ``scan_en`` input.
Handshakes are valid/ready: a transfer happens on an edge where both are high,
and valid never waits for ready. Window numbers are 5 bits, bank numbers 3
bits and lane numbers 2 bits. Arrays of per-window fields are flat packed
vectors, window ``w`` in bits ``[w*W +: W]``.

2.3 Connections
---------------

The signals between units are listed in the following tables, by producer.
Widths are in brackets. All are on ``clk_pix`` unless marked.

``sce_reset`` drives the resets and clears below.

==================  ===================================================================
Signal              Meaning
==================  ===================================================================
rst_pix_sync_n      pixel-side reset: asserts with ``rst_pix_n``, released by two
                    ``clk_pix`` stages; ``rst_pix_n`` itself in test mode
rst_host_sync_n     host-side reset, likewise on ``clk_host``
host_reset_pix      ``rst_host_n`` low, seen through two ``clk_pix`` stages
                    without reset (synchronous clear; 0 in test mode)
pix_reset_host      ``rst_pix_n`` low, seen through two ``clk_host`` stages
                    without reset (synchronous clear, ``clk_host``; 0 in
                    test mode)
==================  ===================================================================

``sce_link`` joins the host ports to two word streams on ``clk_pix``. Its
clears are ``host_reset_pix`` on the pixel side and ``pix_reset_host`` on the
host side, in addition to each side's own reset.

==================  ====  ==================================================
Signal              Dir   Meaning
==================  ====  ==================================================
in_valid, in_data   out   next host word [32], to ``sce_parser``
in_ready            in    parser takes it
out_valid,          in    word from ``sce_packer`` [32]
out_data
out_ready           out   output FIFO takes it
out_free            out   free output FIFO entries [6], never more than true
==================  ====  ==================================================

``sce_parser`` passes every complete packet to ``sce_config``.

==================  ======================================================
Signal              Meaning
==================  ======================================================
cmd_valid           a complete packet
cmd_ready           ``sce_config`` takes it
cmd_type [3]        header bits 30:28
cmd_window [5]      header bits 27:23
cmd_words [160]     words 0 to 4 of the packet, word 0 in bits 31:0
==================  ======================================================

``sce_config`` holds the tables and answers commands.

========================  ==============================================================
Signal                    Meaning
========================  ==============================================================
act_enable [20]           active table fields, per window
act_threshold [20*8]
act_col_lo [20*10]
act_col_hi [20*10]
act_line_lo [20*12]
act_line_hi [20*12]
act_sample_base [20*10]
act_sample_step [20*6]
act_half_width [20*15]
act_half_height [20*15]
act_min_points [8]        active global fields
act_step_center [16]
act_step_angle [12]
generation [8]            active generation
stat_valid, stat_ready    status packet request to ``sce_packer``
stat_code [4]             status code
stat_window [5]
stat_generation [8]
========================  ==============================================================

It takes ``activate`` from ``sce_ingest``. When ``activate`` is high and an
accepted table waits, the shadow table is copied to the active table and the
generation incremented on that edge, so the active outputs show the new table
from the next cycle.

``sce_ingest`` (with ``sce_edge_slot`` and ``sce_point_writer`` inside)
drives the following.

=========================  ==============================================================
Signal                     Meaning
=========================  ==============================================================
activate                   pulse for each taken ``pix_sop`` beat
pass_start                 pulse one cycle after ``activate``
pass_end                   pulse at the end of a pass, after its last done event; for a
                           ``pix_sop`` that finds its pass open and nothing of it left
                           behind the port, in the cycle of the new ``activate``
done_due [20]              with that ``pass_end``: windows of the line that the
                           ``pix_sop`` closed whose done events are still to come
open_valid, open_window,   first line of an enabled window; ``open_skip`` when
open_skip                  ``pending[open_window]`` was high then
done_valid, done_window    window done (all writes of its last line accepted)
wr_valid, wr_ready         store write request
wr_bank [3], wr_addr [9],  bank, row, data and half-word enables (bit 0: bits 31:0,
wr_data [64], wr_mask [2]  bit 1: bits 63:32)
=========================  ==============================================================

It takes ``pending [20]`` from ``sce_window_state`` and the active table from
``sce_config``.

``sce_window_state`` keeps per-window flags and the fit queue.

=========================  ==============================================================
Signal                     Meaning
=========================  ==============================================================
pending [20]               window done and its result not yet queued
fq_valid, fq_ready         head of the fit queue
fq_window [5]
fq_lines [8]               ``line_hi - line_lo + 1``
fq_cx [20], fq_cy [20]     start center, ``32*(col_lo+col_hi)``, ``32*(line_lo+line_hi)``
fq_half_width [15],        captured body size
fq_half_height [15]
fq_generation [8]          generation of the pass
report_valid [20]          window has an ``OVERRUN`` or ``TRUNCATED`` packet due
report_kind [20]           1 ``OVERRUN``, 0 ``TRUNCATED``
report_generation [20*8]
=========================  ==============================================================

It takes ``pass_start``, ``pass_end``, the open and done events, the active
table and ``generation``, and from ``sce_packer`` the pulses ``result_sent``
with ``result_window`` (the last word of a result packet is in the FIFO) and
``report_sent`` with ``report_window``. An ``OVERRUN`` is due only while its
window is not pending. At ``pass_end`` every enabled window that is neither
done nor skipped in the pass gets ``TRUNCATED`` due. A window in
``done_due`` counts as done there: it turns pending and its entry is
captured from the old table, and its later done event only queues its fit.

``sce_sweep`` offers finished fits to the packer and holds each until the
packer takes it.

=========================  =====================================================
Signal                     Meaning
=========================  =====================================================
res_valid, res_ready       a finished fit; ``res_ready`` is high in the cycle in
                           which the last word of its packet is written
res_window [5],            window, generation, result status, iterations
res_generation [8],
res_status [3],
res_iterations [4]
res_nv [9], res_nh [9]     counts
res_cx [20], res_cy [20],  center and angle
res_angle [18]
res_residual [31]
=========================  =====================================================

``sce_packer`` gives status packets first, then fit results, then due
reports in ascending window order, and writes a packet only when ``out_free``
covers all of it. A ``host_reset_pix`` clear abandons a packet half written,
so that its source stays valid and is sent again after the reset status.

2.4 Store and read pipeline
---------------------------

``sce_sched`` keeps a free-running wheel count ``t``. Lane ``k`` owns bank
``(floor(t/2) + offset_k) mod 8`` in cycle ``t``, with offsets 0 and 4 for two
lanes and 0, 3 and 5 for three, and in the even cycle of its two it reads the
next unread row of that bank for the current sweep. A sweep over window ``w``
with ``n`` lines reads, in each bank ``b``, the line rows ``0`` to
``n_b - 1`` with ``n_b = max(0, ceil((n - b)/8))`` and then the column row
23, all at ``24*w + row``. The sweep interface is given in the following
table.

=========================  ======================================================
Signal                     Meaning
=========================  ======================================================
sweep_start                pulse from ``sce_sweep``: load the row counters
sweep_window [5]
sweep_lines [8]
sweep_issued               pulse from ``sce_sched``: the sweep's last read request
                           is in its lane request register
=========================  ======================================================

The read pipeline takes five cycles from the lane request to the lane data
register, as shown in the following table. Registers load on the edge that
ends the cycle.

=====  ==================================================  ==========================
Cycle  Register                                            Module
=====  ==================================================  ==========================
0      lane request (valid, bank, address)                 sce_sched
1      bank command register (select, write, address,      sce_sched
       data, half-word enables, lane)
2      SRAM samples the command; read tag register         sce_sram, sce_bank
3      read register captures the SRAM output              sce_bank
4      return register of the lane (AND-OR over banks)     sce_return
5      lane data register (decoded point)                  sce_lane
=====  ==================================================  ==========================

A write from ``sce_ingest`` is granted (``wr_ready``) in the cycle that it is
presented if no lane request loads that bank's command register in that
cycle. Reads load command registers only in odd cycles, so a write waits at
most one cycle. Assertions in ``sce_sched`` check that no command register
takes two commands and that every read reaches its lane five cycles after its
request.

``sce_bank`` holds ``sce_sram`` (instance ``u_sram``) and the read register.
The banks are instances ``gen_bank[b].u_bank`` of the top, and the IHP wrapper
names its macro ``u_macro``. ``sce_return`` gives each lane
``ret_valid`` and ``ret_data [64]``, the OR over banks of each read register
whose read was for that lane.

2.5 Lanes, sweeps and solver
----------------------------

``sce_sweep`` holds two fit contexts (one with ``N_LANES = 1``). It starts a
sweep of a context by pulsing ``sweep_start`` to ``sce_sched`` and to every
lane, with the context's center, angle, cosine, sine and body size on the lane
parameter bus. Every lane owns its own sums. Once the sweep's reads are
issued, ``sce_sweep`` reads the eleven held sums of every lane through
``sum_select [4]`` and ``sum_value [64]`` (one sum a cycle, added over the
lanes), 16 cycles after the issue, and starts ``sce_solver`` on them. The
other context's sweep starts when the held sums are at most 8 cycles from
their read and the solver is idle, so that even a sweep of one line is issued
after that read has begun. Sweeps of two contexts alternate, so the solver
works on one window while the lanes sweep the other.

The lane parameter bus and the lane outputs are given in the following table.

============================  ======================================================
Signal                        Meaning
============================  ======================================================
sweep_start                   a sweep starts; each lane stage loads its parameters
                              a fixed number of cycles later, so the bus holds
                              until the next ``sweep_start``
sweep_issued                  the sweep's last read request is issued; a fixed
                              number of cycles later the lane copies its sums into
                              the holding register and restarts its accumulators
lane_cx [20], lane_cy [20]    center, signed, 1/64 pixel
lane_cos [17], lane_sin [17]  cosine and sine, signed, 2^-15
lane_half_width [15]          body size, 1/64 pixel
lane_half_height [15]
ret_valid, ret_data [64]      from ``sce_return``: two points
busy                          a point is in the lane pipeline
sum_select [4]                0 nv, 1 nh, 2 sv, 3 svv, 4 svr, 5 srv, 6 su, 7 suu,
                              8 sur, 9 srh, 10 srr
sum_value [64]                the selected held sum, one cycle after ``sum_select``
============================  ======================================================

``sce_solver`` takes the summed values, the context and the global fields of
the active table, and returns the new center, angle, cosine and sine, the
status and the residual, within 170 cycles. The divider gives one quotient
bit a cycle and the cosine unit one iteration a cycle.

3. Clocks, resets and modes
===========================

The clocks and modes are those of the interface document, section 3. The
reset tree is as follows. ``sce_reset`` makes one pixel-side and one
host-side reset, each asserted by its port and released by a two-stage
synchronizer, and bypassed in test mode. Each reset's port is also brought
into the other domain by a two-stage synchronizer and used there as a
synchronous clear of the link FIFO side, the parser and the packer. These
two chains have no reset, so an own-domain reset leaves them showing the
other port's state and one release never passes through two chains that
could take it on different edges. The FIFO
pointer synchronizers have three stages, one more than the reset
synchronizers, so that a clear always reaches a side no later than a pointer
that its reset moved.

The minimum reset length of 8 cycles of each clock (at least 160 ns at the
nominal rates) covers, for ``rst_pix_n``,
the three ``clk_host`` cycles for the clear to reach the host side, the three
stages that carry the cleared host pointers back, and the two release stages.
``rst_host_n`` is symmetrical.

The clock trees are built as follows. ``clk_pix`` enters on the west edge and
runs on a trunk of large buffers to a root at the center of the channel,
from which the tree is built for Metal4 and Metal5 wires, with no clock net
driving more than 8 loads (the kit's fanout limit). Each clock gate is placed
at the center of its registers before the tree is built, and gates and
registers whose arrival is far from the mean are hung on taps that match it.
The eight SRAM clock pins are taken from taps about 0.5 ns ahead of their
banks' registers (0.46 to 0.54 ns in run r01). ``clk_host`` has a small tree
at the south gap.

4. Floorplan
============

4.1 Outline
-----------

The block is a strip of width to height 4.5:1 between the camera receiver on
the north side and the head-motion controller on the south side. The core
area is the placed standard-cell area of the scan-inserted netlist after tie
insertion, plus the eight macros (8 x 784.48 x 191.34 um = 1.20 mm2),
divided by the starting utilization of 0.52.

The RTL was frozen at commit ``107a628`` and changed once after the freeze,
at commit ``d1c922c``, for the short-window fault of the review (SCE
strip-centering engine: review, section 4). The outline derived from its netlist
(run r02: 2,102,590 um2 of cells after scan and tie insertion) is fixed in the
flow's settings as a die of 5,367.84 x 1,202.04 um (6,452,300 um2) and a core
of 7.68 to 5,360.16 by 7.56 to 1,194.48 um. A later RTL change needs a reason
from a report, a finding against the plan or a failing test.

4.2 Macros and channel
----------------------

The four SRAMs of banks 0 to 3 form the north row and are placed R0, so that
their pin edges face south. Banks 4 to 7 form the south row and are placed
MX, so that their pin edges face north. Each row is two pairs around a center
gap of about 400 um, with 30 um between the SRAMs of a pair, and both pairs
are pushed toward the center. A row is then 4 x 784.48 + 2 x 30 + 400 =
3,598 um long, and the farthest SRAM pin is about 2.0 mm from the center.
The central channel between the rows holds the command registers, the
scheduler, the lanes, the solver, the tables and the link. The ingest sits
under the pixel pins in the north gap, and the host port registers in the
south gap. Each bank's read register is placed along its SRAM's pin edge.

4.3 Pins
--------

Pixel inputs are on the north edge at the center, the host link on the south
edge at the center, and clocks, resets, test mode and scan on the west edge.
The pin order is kept in the flow's pin-order file.

4.4 Layers and power
--------------------

Signals use Metal1 to Metal5. Metal2 and Metal4 are blocked over each SRAM
short of its pin edge, and the SRAM's own view blocks Metal1 and Metal3, so
only Metal5 crosses an SRAM. The power grid has Metal1 followpins on every
row and TopMetal1 straps, 4 um wide at a pitch of 151.2 um per net, which are
the block's supply pins. A Metal5 macro grid crosses each SRAM's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and joins the TopMetal1
straps. Over the standard cells Metal5 straps would run parallel to the
Metal1 rails with nothing to cross, so they are used over the SRAMs only.
TopMetal2 belongs to the chip and carries nothing of the block.

The strap pitch is derived from the static drop limit of 2.5% (30 mV of 1.2 V
on each rail). With the block's 90,000 cells taken at 200 mW (167 mA) over the
5,280 x 1,180 um core, the 311 rows carry about 0.1 uA per um of rail, taken
three times higher in dense areas. A Metal1 rail (0.31 ohm/um) between
TopMetal1 straps of one net at pitch P drops i r P^2/8, which is 0.3 mV at
151.2 um. Each of the 35 VDD and 36 VSS TopMetal1 straps then carries about 4.8 mA
over its 1,180 um (6.2 ohm), which drops 3.7 mV even when fed at its ends
alone. The margins are wide, so the pitch is set to keep the via stacks under
the straps to about 5% of the Metal2 and Metal4 tracks. The drop at the
block's pins adds to the chip's own, and the chip budgets its share above
them. The power figure is an estimate until the sign-off power check runs on
the workload.

5. Budgets
==========

5.1 Read path
-------------

The SRAM's clock-to-output at the slow corner is 6.48 ns. With the 5% derate
and the setup of the read register, 6.48 x 1.05 + 0.55 = 7.35 ns of the
8.47 ns period are used, which leaves about 1.1 ns for the wire to the read
register, the clock skew and the 0.25 ns setup uncertainty. The read register
must therefore sit at the SRAM's pin edge, and the SRAM clock pins are clocked
about 0.5 ns ahead of the registers around them. This also covers the SRAM
input hold of up to 0.41 ns at the fast corner, at the cost of the command
path, which has about 4 ns to spare over 2.0 mm.

5.2 Throughput
--------------

A sweep of a 384-point window reads 192 words, one a cycle with two lanes.
The other window's sweep starts 9 cycles after the last read request of a
sweep is issued, and each lane copies its sums into a holding register once
the sweep's last point has passed, so sweeps start about 202 cycles apart. The solver update
(at most 147 cycles) runs while the lanes sweep the other window in flight.
An eight-sweep window therefore takes about 15 x 202 + 147 cycles from its
first read to its result, plus the extraction of its last line and the link.
The testbench measures the figures in the following table.

================  ========  ======  ========
Figure            Measured  Limit   N_LANES
================  ========  ======  ========
window_cycles     3,454     3,600   2
pass_tail_cycles  6,686     7,500   2
window_cycles     9,085     3,600   1
pass_tail_cycles  18,126    15,000  1
================  ========  ======  ========

The two-lane figures are the testbench's workload run (run f05). The
one-lane figures are the largest of the same run with ``N_LANES = 1`` on the
present RTL, over three seeds (run b02). The sweep change delays the next
sweep by about 8 cycles a sweep, which took the two-lane figures from 3,333
and 6,439 cycles (run r02) to those of the table. One lane misses both
limits, so ``N_LANES`` is 2. The sum holding register
takes at most one read word a cycle into the lanes, which the two-lane wheel
gives, so three lanes are not supported by this sweep logic.

5.3 Size
--------

The cells of the first syntheses, counted without the buffers that synthesis
inserts, are compared with the plan by unit in the following table (run s03,
speed mapping, booth multipliers).

======================================================  ======  ======  ======
Unit                                                    Plan    Cells   Flops
======================================================  ======  ======  ======
ingest and edge extractor                               7,000   14,718  4,506
scheduler, bank registers and read buses                3,500   3,956   1,407
fit lanes (2)                                           13,000  36,720  2,762
sweep sequencing and solver                             4,500   15,167  1,496
tables, window state, host link, FIFOs and results      7,000   14,693  8,402
clock gates                                             .       325     .
total                                                   35,000  85,580  18,593
======================================================  ======  ======  ======

The block is 2.4 times its planned size in run s03, 2.6 times (89,800
cells) in run p05 after two rounds of pipelining, and 90,928 cells with
20,721 flops at the RTL freeze (run r02). The two lanes are the largest part,
because each point needs four 17 x 17 rotation products and three more
products every cycle, and IHP's library has no full-adder cell, so each
partial-product bit costs several cells. The count stays under the sign-off
ceiling of 1.5 x 64,000 synthesized cells. The core, sized from this area at
52%, is about 5,350 x 1,190 um instead of the planned 4,050 x 900 um, and the
SRAM rows keep their planned positions around the center, so the bank buses
keep their planned length.
