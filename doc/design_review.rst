.. ===========================================================================
.. design_review.rst    SCE plan findings, their cover and status
.. ===========================================================================

====================================
SCE strip-centering engine: review
====================================

1. Findings
===========

The findings in this document came from checking the plan against the
requirements, once before design work and once later, with only those two
documents as the basis. Findings C1 to C6 are the review cases 1 to 6 of the
test plan. Each finding has a concrete failing case, and
the plan or the specification was changed for it. The following table gives
each finding, its severity and the change.

====  ==========================================  ========  ================================================
Id    Failing case                                Severity  Fix
====  ==========================================  ========  ================================================
R1    An aligned 120 x 60 px body gives only      serious   Eight sample columns a window give top and
      left and right points, so the center                  bottom crossings between lines (12.4 line),
      along the vertical sides is unobservable              stored in the window's column row; the
                                                            point minimum applies per axis
R2    Four 384-point windows ending on the last   serious   All lanes share each sweep by per-bank row
      line take about 6,956 cycles at three                 counters; two windows in flight so the solver
      lanes against a limit of 5,000                        works while the lanes sweep the other
R3    A window on line 0 in the first pass after  serious   Line 0's slots are selected at ``pix_sop``
      reset gets no slot, so the lanes fit                  from the newly active table, with the pixel
      power-up contents                                     stream delayed by the selection latency
R4    A write presented in the cycle in which a   serious   The grant is made at the bank command
      read loads the same command register is               register, reads first; one command a cycle
      granted, giving write-through or X
R5    A table update that straddles ``pix_sop``   serious   Enable bit per window; a commit packet checks
      activates a mixed table with six windows              the whole shadow table and activates it at
      on one line                                           the next ``pix_sop`` with a new generation
R6    ``rst_host_n`` after word 2 of a 5-word     serious   Either reset clears both FIFOs, the parser
      packet leaves the parser waiting for words            and the packer; packets apply after their
      and taking the next header as data                    last word; RESET status first after a reset
R7    With ``host_out_ready`` low, a new pass     serious   A window is pending from done until its
      overwrites rows of windows whose fits                 result is queued; a pending window skips the
      are pending and reports them as normal                pass and gets OVERRUN
R8    The outline sized from pre-scan area        serious   The core is sized from the scan-inserted
      moves utilization from 52 to 56%                      netlist after tie insertion
R9    The host-side unit's 4,000-instance         minor     Re-budgeted at 7,000; FIFOs in the channel
      budget cannot hold two tables and FIFOs
R10   SRAM input hold (up to 0.41 ns at fast)     minor     Command registers at the channel center, SRAM
      is unbudgeted                                         clocks taken about 0.5 ns early
C1    Edits sent after an accepted commit enter   serious   From an accepted commit until its
      the waiting shadow table unchecked and                ``pix_sop``, edits and commits are refused
      become active with it                                 with BUSY and leave the shadow table unchanged
C2    One domain's reset clears the other         serious   The other domain's reset is synchronized and
      domain's running logic asynchronously,                used as a synchronous clear; ``rst_pix_n``
      corrupting a table write or dropping                  reaches the handshake outputs only through
      handshakes outside their budget                       ``clk_host`` synchronizers
C3    After ``rst_pix_n`` alone the parser takes  serious   Bit 31 of every word marks the start of a
      a packet's payload word as a header                   packet both ways; receivers discard words
                                                            until a marked one after a reset
C4    A host reset during a result packet         serious   Each result and its pending flag are held
      leaves its window pending for ever                    outside the packer until the packet's last
                                                            word is queued; the packet is sent again
                                                            after the RESET status
C5    A window that stops being pending partway   serious   The decision is taken at the window's first
      through a pass is fitted with points of               line: a pending window skips the whole pass
      two passes                                            and gets one OVERRUN after its result
C6    A pass that ends early leaves unopened      serious   At ``pix_eop`` every enabled window that is
      windows unreported and can fit stale                  neither done nor skipped gets TRUNCATED
      points in open ones                                   without a fit
====  ==========================================  ========  ================================================

2. Cover and present status
===========================

Every finding is covered by a testbench run of the test plan (SCE
strip-centering engine: test plan, section 5) or by a check of the flow. The
bench runs were judged on the fixed RTL in the function run f05, where each
passed. On the synthesized and final netlists, from three random starts and
from all ones, they were last judged in the sign-off run r03s, on the frozen
RTL. The following table gives the cover of each finding and its present
status, with the run that gave it.

====  ============================================  ===============================================  =====
Id    Cover                                         Present status                                   Run
====  ============================================  ===============================================  =====
R1    run ``bodies``                                pass                                             f05
R1    model fit-quality self-check                  pass, 0 of 32 items failed, worst center error   (1)
                                                    0.066 px, worst angle error 0.034 degree
R2    run ``workload`` (tail pass, FIGURE           pass, pass_tail_cycles 6,686 for at most 7,500   f05
      pass_tail_cycles)
R3    run ``line0``                                 pass                                             f05
R4    run ``bank_phase``                            pass                                             f05
R4    assertions in the scheduler                   compiled into the RTL bench, and no run stopped  f05
                                                    on one
R5    run ``straddle``                              pass                                             f05
R6    runs ``host_reset``, ``pix_reset``            pass                                             f05
R7    run ``backpressure``                          pass                                             f05
R8    floorplan check (placed utilization)          pass, 52.00% at the floorplan, 53.53% placed     r02
R9    count by module of the first syntheses        not met, 14,693 cells in run s03 against the     s03
                                                    budget of 7,000
R10   post-tree hold report at every SRAM input,    pass, worst hold slack +0.077 ns at slow and     r03
      both corners                                  +0.024 ns at fast
C1    run ``straddle``                              pass                                             f05
C2    runs ``host_reset``, ``pix_reset``,           pass                                             f05
      ``resets``
C2    crossings check                               pass, 9 of 9 items                               r03s
C3    runs ``pix_reset``, ``commands``              pass                                             f05
C4    run ``host_reset``                            pass                                             f05
C5    run ``backpressure``                          pass                                             f05
C6    runs ``early_eop``, ``straddle``              pass                                             f05
S1    run ``short_windows``, sweep trace            pass, 34 fits and 103 sweeps equal to the        f05
      (``make sweep-trace``)                        model
====  ============================================  ===============================================  =====

(1) The model self-check (``python3 model/sce_model.py --self-check``) is
part of no recorded run. It passed at commit ``0b12570``, whose model is that
of the RTL freeze.

The assertions of the scheduler stop a Verilator run when they fail, so a
passing run shows that none failed. They are not present in the gate-level
runs. The SRAM input hold of R10 comes from the flow's clock report on its own
extraction. The crossings check reads the structure
of the netlist only. Gray coding, pulse widths and the data's stability are
left to the bench, and the test-mode reset entry is listed with a reason but
not verified. The size finding R9 stays open with the size of the whole
block (SCE strip-centering engine: specification, section 5.3).

3. Limitations kept
===================

A window that is skipped in two passes before its pending result has left
gets one OVERRUN packet, with the later generation. This needs the host to
hold ``host_out_ready`` low for more than a pass.

The specification gives the scan ports a budget in shift mode only. The
sign-off configuration gives them the same 40% of their clock's period in
functional mode, so that every port stays timed there, and the SDC sets
those delays in every mode.

The short-window finding S1 of section 4 was a design fault, and the RTL was
changed after the freeze for it.

Two mutants survive in run f05 (29 of 30 caught over all modules, 19 of 20
in control logic), and no port can show them. Each is given in the following
table with the reason. Mutant 106 (a state compare in the solver) is caught
since the run ``short_windows`` reaches SINGULAR, and mutant 110 is now set
aside by the tool's rule.

=========  ==============================================================
Survivor   Reason
=========  ==============================================================
1          ``gen_context[0].held_sin`` without reset. It is read only by the
           lanes' rotate stage, 7 cycles after a ``sweep_start`` of context
           0, and by the solver at its ``start``. Both need the context to be
           ready, which needs a take, and the take loads ``SIN_START`` first.
           After any reset the context is free.
109        ``sum_nv`` is reloaded with 257 instead of 1 only when a vertical
           point reaches the accumulator in the cycle of ``linear_hold``.
           That cycle never carries a point. The next sweep starts at least 9
           cycles after ``sweep_issued``, and its first point reaches the
           accumulator later still. Coverage lists the same branches as never
           taken.
=========  ==============================================================

The reason for 1 comes from reading the RTL, and its RTL copy with the
mutation passes every run, which is consistent with it but proves nothing.

The layout of run r03 (the routed database of the RTL freeze after the
repair stage) meets setup, hold and clock-pin slew in both modes, but 7 SRAM
inputs miss their slew limit and 19 pins their capacitance limit at the slow
corner. The repair's last round sizes the buffers that it adds without their
wires and routes the SRAM nets again after the repair. The DRC run does not
check density, because the GDS carries no metal fill. The fill is left to
the chip, whose fill must not draw on TopMetal2 over the block either.

4. Short windows (S1)
=====================

The assertion ``!(sweep_issued && hold_pending)`` in ``sce_sweep`` was found
to fail when two windows of one to three lines end on the same line. The run
``short_windows`` holds 17 such layouts (for example two windows with
``line_lo = line_hi = 0`` in an eight-line pass), and the probe bench of
``make sweep-trace`` binds a trace of every sweep start, issue, sum read and
solve into ``sce_sweep``. ``scripts/sweep_trace.py`` compares each sweep's
parameters, its eleven sums, each update's center and angle and each fit's
sweep count with the reference model.

On the frozen RTL the engine started the next context's sweep one cycle after
the last sweep was issued. A sweep of one line is issued 10 cycles after its
start, and its held sums are read 16 cycles after the issue, so the following
happened:

* In the first layouts the second sweep started 11 cycles after the first, and
  the lanes loaded the first sweep's half sizes, 12 cycles after its start,
  from the second context. With two windows of different half sizes the first
  window's sums were wrong (``nv`` 0 and ``nh`` 2 for 2 and 0) and its result
  packet differed from the model's at ``host_out``.
* In the fourth layout the one-line sweep of context 1 was issued 11 cycles
  after the three-line sweep of context 0, while context 0's sums still
  waited. ``hold_ctx`` and ``hold_count`` were overwritten, the sums of
  context 0 were never read, context 0 stayed active and its result never
  came. The bench stopped at its WAIT time-out.

So an update was lost, and a port showed a difference in a legal layout. The
assertion watched the right event. The fix lets the engine start a sweep only
when no hold is pending, or when the pending hold is at most 8 cycles from its
read with the solver and the sum collection idle. Only a read makes them busy,
so that read then comes within 8 cycles. A sweep is issued at least 8 cycles
after its start (each of the eight banks issues its column row, two lanes
issue on even cycles only), so the next sweep is issued after the read has
begun and starts at least 13 cycles after the last start, when the lanes have
loaded their parameters. The lane assertion on that load and the sweep
assertion both hold in every run.

The following table gives the figures before and after the change, the fixed
RTL's from the function run f05.

===========================  ============  ===========  ======
Figure                       Frozen RTL    Fixed RTL    Limit
===========================  ============  ===========  ======
run ``short_windows``        time-out      pass
probe comparison             29 problems   34 fits,
                                           103 sweeps
                                           equal
``window_cycles``            3,324         3,454        3,600
``pass_tail_cycles``         6,439         6,686        7,500
===========================  ============  ===========  ======

The self-test of the probe (``make sweep-trace-selftest``) builds a copy of
the RTL in which the lead is 15 cycles, which starts the next sweep as the
frozen RTL did. The comparison then fails with 29 problems and the sweep
assertion fires, which shows that both catch a design that overwrites held
sums.

