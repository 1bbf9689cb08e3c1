.. ===========================================================================
.. design_review.rst    SCE plan review findings and their cover
.. ===========================================================================

====================================
SCE strip-centering engine: review
====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later on the same basis. Each
finding below was shown with a concrete failing case, and the plan or the
specification was changed for it. The following table gives each finding, its
severity, the change and the test or run that covers it. Runs are those of
the test plan (SCE strip-centering engine: test plan, section 5).

====  ==========================================  ========  ================================================  ====================================
Id    Failing case                                Severity  Fix                                               Cover
====  ==========================================  ========  ================================================  ====================================
R1    An aligned 120 x 60 px body gives only      serious   Eight sample columns a window give top and        run ``bodies``; model fit-quality
      left and right points, so the center                  bottom crossings between lines (12.4 line),       self-check
      along the vertical sides is unobservable              stored in the window's column row; the
                                                            point minimum applies per axis
R2    Four 384-point windows ending on the last   serious   All lanes share each sweep by per-bank row        run ``workload`` (tail pass,
      line take about 6,956 cycles at three                 counters; two windows in flight so the solver     FIGURE pass_tail_cycles)
      lanes against a limit of 5,000                        works while the lanes sweep the other
R3    A window on line 0 in the first pass after  serious   Line 0's slots are selected at ``pix_sop``        run ``line0``
      reset gets no slot, so the lanes fit                  from the newly active table, with the pixel
      power-up contents                                     stream delayed by the selection latency
R4    A write presented in the cycle in which a   serious   The grant is made at the bank command             run ``bank_phase``; assertion in
      read loads the same command register is               register, reads first; one command a cycle        the scheduler
      granted, giving write-through or X
R5    A table update that straddles ``pix_sop``   serious   Enable bit per window; a commit packet checks     run ``straddle``
      activates a mixed table with six windows              the whole shadow table and activates it at
      on one line                                           the next ``pix_sop`` with a new generation
R6    ``rst_host_n`` after word 2 of a 5-word     serious   Either reset clears both FIFOs, the parser        runs ``host_reset``, ``pix_reset``
      packet leaves the parser waiting for words            and the packer; packets apply after their
      and taking the next header as data                    last word; RESET status first after a reset
R7    With ``host_out_ready`` low, a new pass     serious   A window is pending from done until its           run ``backpressure``
      overwrites rows of windows whose fits                 result is queued; a pending window skips the
      are pending and reports them as normal                pass and gets OVERRUN
R8    The outline sized from pre-scan area        serious   The core is sized from the scan-inserted          floorplan check in CI (placed
      moves utilization from 52 to 56%                      netlist after tie insertion                       utilization)
R9    The host-side unit's 4,000-instance         minor     Re-budgeted at 7,000; FIFOs in the channel        first synthesis count by module
      budget cannot hold two tables and FIFOs
R10   SRAM input hold (up to 0.41 ns at fast)     minor     Command registers at the channel center, SRAM     post-tree hold report at every
      is unbudgeted                                         clocks taken about 0.5 ns early                   SRAM input, both corners
C1    Edits sent after an accepted commit enter   serious   From an accepted commit until its                 run ``straddle``
      the waiting shadow table unchecked and                ``pix_sop``, edits and commits are refused
      become active with it                                 with BUSY and leave the shadow table unchanged
C2    One domain's reset clears the other         serious   The other domain's reset is synchronized and      runs ``host_reset``, ``pix_reset``,
      domain's running logic asynchronously,                used as a synchronous clear; the handshake        ``resets``; crossings check
      corrupting a table write or dropping                  outputs change only on ``clk_host`` edges
      handshakes outside their budget
C3    After ``rst_pix_n`` alone the parser takes  serious   Bit 31 of every word marks the start of a         runs ``pix_reset``, ``commands``
      a packet's payload word as a header                   packet both ways; receivers discard words
                                                            until a marked one after a reset
C4    A host reset during a result packet         serious   Each result and its pending flag are held         run ``host_reset``
      leaves its window pending for ever                    outside the packer until the packet's last
                                                            word is queued; the packet is sent again
                                                            after the RESET status
C5    A window that stops being pending partway   serious   The decision is taken at the window's first       run ``backpressure``
      through a pass is fitted with points of               line: a pending window skips the whole pass
      two passes                                            and gets one OVERRUN after its result
C6    A pass that ends early leaves unopened      serious   At ``pix_eop`` every enabled window that is       runs ``early_eop``, ``straddle``
      windows unreported and can fit stale                  neither done nor skipped gets TRUNCATED
      points in open ones                                   without a fit
====  ==========================================  ========  ================================================  ====================================

2. Limitations kept
===================

A window that is skipped in two passes before its pending result has left
gets one OVERRUN packet, with the later generation. This needs the host to
hold ``host_out_ready`` low for more than a pass.

The specification gives the scan ports a budget in shift mode only. The
sign-off configuration gives them the same 40% of their clock's period in
functional mode, so that every port stays timed there, and the SDC sets
those delays in every mode.

The layout of the RTL freeze (run r02) is not closed. Setup misses by
1.594 ns on 16 endpoints, hold by 0.057 ns on scan data pins, and long nets
break the slew and capacitance limits. The repair stage on the routed
database closes hold and most of setup but, routed again in full, leaves new
slew and capacitance misses. The DRC run did not check density.
