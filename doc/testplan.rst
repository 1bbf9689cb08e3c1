.. ===========================================================================
.. testplan.rst    SCE testbench runs, scenes and case files
.. ===========================================================================

=========================================
SCE strip-centering engine: test plan
=========================================

1. Testbench
============

The top-level testbench ``sce_tb`` (``tb/``) drives the pixel port and the
host link of one ``sce`` instance and checks every packet on ``host_out``. It
renders the camera image itself from a scene description, sends host words,
applies resets and reads the expected packets from a case file in
``tests/cases/``. The case files are written by ``model/gen_cases.py`` from
the reference model ``model/sce_model.py``. Each run is selected by
``+test=NAME`` and reads ``tests/cases/NAME.hex``. ``clk_pix`` runs at
``+period_ns`` (8.47 ns) and ``clk_host`` at 20 ns. A run ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

2. Scenes
=========

A scene is a list of rectangular bodies, each given by its center
``(bx, by)`` in 1/64 pixel, its cosine and sine ``(bc, bs)`` in 2^-15, and its
half width and half height ``(ba, bb)`` in 1/64 pixel. The pixel at column
``x`` and line ``y`` of a pass with noise seed ``n0`` is computed as follows,
with ``>>`` an arithmetic shift.

.. code-block:: text

   level = 200
   for each body:
       X = 64*x - bx
       Y = 64*y - by
       u = (bc*X + bs*Y) >> 15
       v = (bc*Y - bs*X) >> 15
       d = max(abs(u) - ba, abs(v) - bb)
       level = min(level, clamp(120 + ((d * 80) >> 6), 40, 200))
   noise = ((x*37 + y*101 + n0) & 7) - 3
   pixel = clamp(level + noise, 0, 255)

A body can be skipped for pixels with ``abs(64*x - bx)`` or ``abs(64*y - by)``
above ``ba + bb + 256``, since it cannot lower the level there.

3. Case files
=============

A case file is a ``$readmemh`` list of 32-bit words. It is a sequence of
commands, each a header word (opcode in bits 31:24, argument in bits 23:0)
followed by its payload words. A word ``0`` header ends the file. The commands
are listed in the following table.

======  ===============  ============================================================
Opcode  Command          Payload and action
======  ===============  ============================================================
01      HOST             argument ``n``; ``n`` words sent on ``host_in`` in order,
                         with random idle cycles; the command ends when the last is
                         taken
02      EXPECT_STATUS    one word, the expected status packet; the bench waits for
                         the next status packet (argument: time-out in 1,024
                         ``clk_pix`` cycles) and compares it
03      PASS             argument ``lines``; words: ``gap`` (bits 15:0 idle cycles
                         between lines, bit 16 random idle cycles between beats,
                         bit 17 hold the pass until a HOST_TRIGGER or SOP_HOST
                         releases it, bit 18 a single beat with ``pix_sop`` and
                         ``pix_eop``, for ``lines`` 1, bit 19 no ``pix_eop``,
                         bits 27:20 beats of the last line, 0 for 256),
                         ``seed``, ``k``, then six words a body (bx, by, bc, bs,
                         ba, bb, signed); the pass is streamed in the background
04      EXPECT_RESULT    argument: bits 7:0 alternative set (0 none), bits 15:8
                         alternative; words: ``info`` (bits 11:0 the window's last
                         line, bit 16 optional, bit 17 timed, bit 18 any content,
                         bits 31:20 pass number within the run), then the six
                         packet words
05      WAIT             argument: bits 22:0 time-out in 1,024 ``clk_pix``
                         cycles, bit 23 go on; waits until the background pass
                         has ended and every expected packet has arrived, then
                         checks that nothing else came
06      RESET            argument bit 0 ``rst_pix_n``, bit 1 ``rst_host_n``, bits
                         7:4 trigger (0 now, 1 after ``k`` more ``host_in``
                         words, 2 after ``k`` more ``host_out`` words, 3 after
                         ``k`` ``clk_pix`` cycles, 4 after ``k`` ``clk_host``
                         cycles); word ``k``; the reset is held for the minimum
                         length of the interface (8 cycles of each clock) plus
                         bits 23:16 of the argument in ``clk_host`` cycles
07      OUT_READY        argument bits 7:0 mode (0 hold ``host_out_ready`` low,
                         1 high, 2 high with random low cycles), bits 23:8 delay
                         in ``clk_host`` cycles before the mode is applied, while
                         the following commands go on
08      IDLE             argument ``n``; waits ``n`` ``clk_pix`` cycles
09      HOST_TRIGGER     argument ``n``; words: ``k``, then ``n`` host words; the
                         held pass starts its first beat in the cycle after the
                         ``k``-th word is taken (``k = 0``: before the first)
0A      FIGURES          prints ``FIGURE window_cycles`` and
                         ``FIGURE pass_tail_cycles`` over the run so far
0B      AFTER_PASS       argument ``n``; waits until the background pass has
                         ended, then ``n`` ``clk_pix`` cycles, so that a PASS
                         that follows has exactly ``n`` idle cycles before its
                         ``pix_sop``
0C      SOP_HOST         argument: bits 7:0 ``n``, bits 15:8 ``a``; words: ``d``,
                         then ``n`` host words; the first ``a`` words are sent at
                         once and a held pass is released after them; the others
                         are offered back to back from ``d`` ``clk_pix`` cycles
                         after the edge that takes the ``pix_sop`` beat of the
                         latest PASS, the first being taken on the next
                         ``clk_host`` edge
0D      CLOCK            argument: ``clk_pix`` period in ps, 0 for
                         ``+period_ns``; applies from the next half period
======  ===============  ============================================================

Expected packets of one alternative set must all come from one alternative,
all of whose mandatory packets must arrive. An optional packet may be missing
but must match exactly if it comes. A result packet meets an expectation of
the same six words. An expectation of any content is met by one result packet
of its window and generation (bits 31:15 of the first word), whatever the
other fields hold. It is used where the interface leaves the points undefined
but still requires one answer for every window. Status packets are checked in
order. The RESET status after a reset is expected by an EXPECT_STATUS.

A PASS given while the previous pass is still streaming starts after exactly
one idle ``clk_pix`` cycle, so its ``pix_sop`` comes two cycles after the
previous pass's last beat. A pass streamed without ``pix_eop`` stays open at
the block until the next pass's ``pix_sop``. A short last line ends at that
``pix_sop``, or at its own last beat when that carries ``pix_eop``.

A WAIT without go on ends the run at the first packet that matches nothing.
With go on, such packets are counted as failures and the case goes on once
every expected packet has a received counterpart, so the log lists every pass
that failed. A time-out still ends the run. SOP_HOST prints how many
``clk_pix`` cycles after the ``pix_sop`` beat its first timed word was taken.

4. Figures
==========

``window_cycles`` and ``pass_tail_cycles`` are defined, with their limits,
in the interface document (SCE strip-centering engine: interface, section
9). The testbench prints the largest of each over a run. A window is timed
where the model shows that it finds a fit context idle, so the figure covers
its extraction end, all its sweeps and solves, and the link. A run whose
figures exceed the limits fails.

5. Runs
=======

The runs are listed in the following table, with the findings of the review
document that each covers.

===============  ====================================================================
Run              Content
===============  ====================================================================
workload         several passes of 20 windows, four on a line, host stalls; a last
                 pass whose last line ends four 384-point windows that run eight
                 iterations; prints both figures (R2)
bodies           aligned bodies and bodies at +-0.3 and +-3 degrees, converged
                 within tolerance; too few points on one axis (R1)
line0            a window on line 0 in the first pass after ``rst_pix_n`` and after
                 a table change between passes (R3); a left edge in the first
                 three beats of the first line of a window in each of the four
                 slots
bank_phase       line gaps of 0 to 15 cycles while fits run, so that store writes
                 meet lane reads in every wheel phase (R4)
straddle         a table sent with ``pix_sop`` at each word offset; edits after an
                 accepted commit refused with BUSY; a row exchange; a window
                 past ``pix_eop`` (R5, C1, C6)
host_reset       ``rst_host_n`` after every word of a window edit and of a result
                 packet; a word in the first cycle after ``host_in_ready``
                 rises (R6, C2, C4)
pix_reset        ``rst_pix_n`` in mid-pass and after every word of a window edit;
                 an access in the first cycle after the reset (R6, C2, C3)
backpressure     ``host_out_ready`` low across a pass boundary with changed body
                 sizes; a window pending at its first line (R7, C5);
                 ``pix_valid`` gaps inside lines; a fit queue 13 deep; OVERRUN
                 for every window; an edit read back to back behind a stalled
                 parser
early_eop        a pass that ends before some windows open and inside others
                 (C6); a one-beat pass followed at once by the next
                 pass, with one to four windows on line 0 of which the last has
                 one line and takes slot 0 to 3 in turn, where every window must
                 answer exactly once in each pass
resets           (C2) both resets together; each reset in each of 16 successive cycles
                 of a word crossing the link; resets from the start of the run
commands         every commit failure, BAD_PACKET, an edit cut by a new mark,
                 words without a mark; 44 BAD_PACKET words and 16 words without
                 a mark sent while ``host_out_ready`` is low, so that the input
                 FIFO fills behind the stalled parser, once at each parity of
                 its read pointer (C3)
short_windows    two windows of one to three lines that end on the same line of
                 an eight-line pass, 17 layouts, three with windows of
                 different half sizes; min_points of 1 lets fits run up to
                 eight sweeps (S1)
===============  ====================================================================

5.1 Passes closed by pix_sop, and short lines
---------------------------------------------

The bench of ``design.json`` holds twelve runs, the most that sign-off takes.
The runs below use the same testbench as an extra bench of the sign-off
configuration. Sign-off's bench check runs only the twelve; its coverage and
mutants checks run the extra bench too and require every run to pass, and a
release leaves the extra bench out. Every pair of passes below has at least
128 idle cycles before the second ``pix_sop``, and every WAIT goes on after
a mismatch. The runs are listed in the following table.

===============  ====================================================================
Run              Content
===============  ====================================================================
sop_close        60 pairs of passes; the first pass (one to three lines) has no
                 ``pix_eop`` and is closed by the second's ``pix_sop`` after 128 to
                 160 idle cycles; a new table, committed during the first pass or
                 in the gap, places one to four windows on line 0 in the slots of
                 the first table's windows, at least one with its edges and
                 sample columns in columns 0 to 35, others beyond column 400;
                 windows past the last line of either pass get TRUNCATED; every
                 third pair is repeated with ``pix_eop`` on the first pass's last
                 beat, with the same expected packets
sop_short        45 pairs as in sop_close whose first pass (two or three lines)
                 ends on a short line of 1 to 255 beats, closed by the
                 ``pix_sop``; each window open on the short line must answer
                 once, with any content; every other window of both passes is
                 checked exactly
sop_short_eop    every third pair of sop_short with ``pix_eop`` on the short
                 line's last beat instead
sop_short_sol    the pairs of sop_short_eop with one more full line after the
                 short line, started by ``pix_sol`` after the line gap of 0 to
                 16 cycles, and ``pix_eop`` on its last beat; windows open on
                 the short line answer once with any content, every other
                 window is checked exactly
sop_edit         a window edit taken on ``host_in`` 0 to 3 ``clk_pix`` cycles
                 (plus up to one ``clk_host`` cycle) after the ``pix_sop`` of a
                 pass that activates a committed table, whole or with only its
                 last word after the ``pix_sop``, after a first pass closed by
                 that ``pix_sop`` or by ``pix_eop``, at 8.47 ns and 12.5 ns
                 (32 cases); no BUSY may come, and the next commit and pass must
                 show the edit in the window's result
===============  ====================================================================

The expected packets come from the reference model, which ends a pass after
its last line whichever beat closes it, as the interface requires (section
4). Every run of the table passes on the present RTL.

A short line of a few beats that follows a line on which several windows end
closes while the point writer still issues that line. Its done events then
wait in ``late_done``, and the writer's assertion ``line_work_in_time``
checks only a close that comes at least 256 cycles after the one before it,
as that of every 256-beat line does. sop_short_eop and sop_short_sol catch
an assertion that checks every close. ``make bench-runs`` repeats both runs
outside sign-off, and with ``RTL=FOLDER`` on another copy of the RTL.

5.2 Reset removal skew
----------------------

The release of ``rst_pix_n`` reaches the first stage of ``u_pix_release`` and
the first stage of ``u_host_seen_pix`` at different instants in the layout.
Sign-off's benches cannot force a node inside the block and also run on the
netlists, so an own bench (``tests/reset_skew``, ``make reset-skew``) forces
one of these stages to keep its value from the reset for one more
``clk_pix`` edge. Its cases are a plain pixel-side reset, each of the two
skews, and a power-up with the host side released 50 ``clk_host`` cycles
late. After ``rst_pix_n`` alone the first RESET must carry bit 8 alone, and
after the power-up bits 8 and 9. Its self-test runs the bench on the RTL of
release 1.2 (``sce_reset.sv`` and ``sce_packer.sv`` of commit ``7d7044f``),
where the late host-side stage must give bit 9.
