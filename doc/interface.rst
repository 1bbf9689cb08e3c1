.. ===========================================================================
.. interface.rst    SCE ports, packets, registers and arithmetic
.. ===========================================================================

==========================================
SCE strip-centering engine: interface
==========================================

1. Function
===========

The SCE receives the head camera's pixel stream, finds the silhouette edges of
up to 20 nozzle bodies in each revolver pass, fits a rectangle of known size to
each body's edge points and returns the body's center, angle and fit residual
on the host link. Every window is configured by the host. This document gives
what is seen at the ports, fully enough to verify the block from. All numbers
are exact; the reference model (``model/sce_model.py``) follows it bit for bit.

2. Ports
========

The ports are listed in the following table. Every input is sampled and every
output is driven on the rising edge of the clock given.

=================  =====  =====  =========  ==============================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ==============================================
clk_pix            in     1                 pixel clock, 118 MHz (8.47 ns)
clk_host           in     1                 host link clock, 50 MHz, asynchronous to clk_pix
rst_pix_n          in     1      async      pixel-side reset, active low
rst_host_n         in     1      async      host-side reset, active low
pix_valid          in     1      clk_pix    beat valid
pix_sop            in     1      clk_pix    first beat of a pass
pix_sol            in     1      clk_pix    first beat of a line
pix_eop            in     1      clk_pix    last beat of a pass
pix_data           in     32     clk_pix    four pixels, pixel 0 in bits 7:0
host_in_valid      in     1      clk_host   host word valid
host_in_data       in     32     clk_host   host word
host_in_ready      out    1      clk_host   block takes the word
host_out_valid     out    1      clk_host   result word valid
host_out_data      out    32     clk_host   result word
host_out_ready     in     1      clk_host   host takes the word
test_mode          in     1      static     test mode, 0 in normal operation
scan_en            in     1      clk_pix    scan shift enable, 0 in normal operation
scan_in            in     8      clk_pix /  scan chain inputs (chain 7 on clk_host)
                                 clk_host
scan_out           out    8      clk_pix /  scan chain outputs (chain 7 on clk_host)
                                 clk_host
=================  =====  =====  =========  ==============================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

``clk_pix`` clocks the pixel ingest, the edge-point store, the fit lanes, the
solver, the packet parser, the window tables and the result packer.
``clk_host`` clocks only the host side of the two link FIFOs. The two clocks
have no phase relation.

3.2 Resets
----------

Each reset asserts asynchronously in its own domain and is released through a
synchronizer in that domain. The other domain sees it through a synchronizer
and applies it as a synchronous clear. The effect of each reset is given in
the following table.

================================  ============================  ============================
Logic                             rst_pix_n alone               rst_host_n alone
================================  ============================  ============================
pixel ingest, open pass           cleared; beats are dropped    kept
                                  until the next pix_sop
shadow and active window tables   cleared to the reset values   kept
                                  (every window disabled),
                                  generation 0
fits in progress, fit queue,      cleared                       kept
pending and report flags
input FIFO, packet parser         cleared; a partly received    cleared; a partly received
                                  packet is discarded           packet is discarded
output FIFO                       cleared                       cleared; words in it are lost
result packer                     cleared                       cleared; a packet being
                                                                queued is queued again
                                                                whole after the reset status
================================  ============================  ============================

Both resets together act as ``rst_pix_n``. After either reset the first packet
sent is a reset status packet (section 5.4). Its bit 8 is set after a
pixel-side reset. Its bit 9 is set when a host-side reset ends while the pixel
side is out of reset. A host-side reset that ends within two ``clk_pix``
cycles of the pixel-side reset can give either value of bit 9. The RESET of a
reset is lost if a later reset clears the output FIFO before the host has
taken it, and the next RESET need not report the earlier reset.

While either domain is in reset, as seen through the clk_host synchronizers,
``host_in_ready`` and ``host_out_valid`` are low. ``rst_host_n`` clears
``host_in_ready``, ``host_out_valid`` and ``host_out_data`` at once,
asynchronously. Otherwise, ``rst_pix_n`` included, these outputs change only
on a ``clk_host`` edge, and they fall within four ``clk_host`` cycles of the
assertion of ``rst_pix_n``. A host word taken in the cycles before they fall
is discarded with the FIFO.

Each reset must be held low for at least 8 cycles of ``clk_pix`` and 8 cycles
of ``clk_host`` (at least 160 ns at the nominal rates), with both clocks
running. This covers the two-stage reset synchronizers, the three-stage FIFO
pointer synchronizers of the other domain and the FIFO clear of both sides.
``host_in_ready`` rises at most 12 ``clk_host`` cycles after the later reset
is released. A word offered in the first cycle that ``host_in_ready`` is high
is taken normally.

3.3 Modes
---------

The two modes are defined in the following table.

=====  =========  =======  =======  ========
Mode   test_mode  scan_en  clk_pix  clk_host
=====  =========  =======  =======  ========
func   0          0        8.47 ns  20 ns
shift  1          free     40 ns    40 ns
=====  =========  =======  =======  ========

``scan_en`` switches between shift and capture at the shift rate, with the
scan ports' 16 ns input budget. In test mode the reset synchronizers
are bypassed, so the reset ports reach every register with a reset directly. Chains 0 to 6
are on ``clk_pix`` and chain 7 on ``clk_host``.

4. Pixel interface
==================

A beat is taken on a ``clk_pix`` edge with ``pix_valid`` high. ``pix_data``
holds four 8-bit pixels, pixel ``i`` of beat ``k`` of a line at column
``4k + i``. A line is exactly 256 beats (1,024 columns). ``pix_sol`` marks the
first beat of a line and ``pix_sop`` the first beat of a pass, which is also
the first beat of line 0 (``pix_sol`` may be high or low with it).
``pix_eop`` marks the last beat of a pass. Lines are numbered from 0 at
``pix_sop``, up to 4,095; beats of later lines are dropped. ``pix_valid`` can
drop between any two beats. The block never stalls the camera.

After ``rst_pix_n`` is released, the pixel port takes beats from the third
``clk_pix`` edge on, and it drops them until the first ``pix_sop``. A
``pix_sop`` that arrives while a pass is open ends that pass first, exactly as
a ``pix_eop`` on the preceding beat would. A ``pix_sop`` must come at least
128 ``clk_pix`` cycles after the last beat of the previous pass, because the
previous pass's last line is written to the store before the new pass's
windows are selected. With a shorter gap the points of the new pass's first
lines are undefined, and every window still gets its one answer. A line ends at its 256th beat, or
at the next ``pix_sol``, ``pix_sop`` or ``pix_eop`` if that comes first. The
beat after a line's 256th beat starts the next line whether ``pix_sol`` is
high or not. ``pix_eop`` ends the pass on any valid beat, also on a line
above 4,095 whose beats are dropped. A line that breaks the 256-beat rule
gives undefined points for the windows on it, and the block still answers
for every window.

5. Host link
============

5.1 Words and packets
---------------------

Both directions carry 32-bit words with valid/ready handshakes: a word moves on
a ``clk_host`` edge where valid and ready are both high. Bit 31 of every word
is the start-of-packet mark. A word with bit 31 set begins a packet, and every
other word of a packet has bit 31 clear. A receiver that sees a marked word
before the current packet is complete discards the unfinished packet without
an answer. After a reset the parser discards words until a marked word. A
word on ``host_out`` holds, with ``host_out_valid``, until it is taken, except
in a reset. The host can lower ``host_in_valid`` or change ``host_in_data``
while its word is not taken.

The header word carries the packet type in bits 30:28. Bits that the tables
below do not name are ignored on input and zero on output.

5.2 Host to block
-----------------

The host's packets are listed in the following table.

====  =============  =====  ====================================================
Type  Packet         Words  Effect
====  =============  =====  ====================================================
1     window edit    5      writes one window of the shadow table
2     global edit    2      writes the global fields of the shadow table
3     commit         1      checks the shadow table and schedules its activation
====  =============  =====  ====================================================

Any other type, or a window edit for window 20 or above, is answered with
``BAD_PACKET`` and has no other effect, also while a table waits. A packet of
any other type is one word long, and an unmarked word outside a packet is
discarded without an answer. An edit takes effect after its last word. An
edit is not answered unless it is refused.

The window edit packet is laid out as shown in the following table.

====  ======  ====================================
Word  Bits    Field
====  ======  ====================================
0     31      1 (start of packet)
0     30:28   type, 1
0     27:23   window, 0 to 19
0     22      enable
0     7:0     threshold
1     9:0     col_lo
1     19:10   col_hi
2     11:0    line_lo
2     23:12   line_hi
3     9:0     sample_base
3     15:10   sample_step
4     14:0    half_width, in 1/64 pixel
4     29:15   half_height, in 1/64 pixel
====  ======  ====================================

The global edit packet is laid out as shown in the following table.

====  ======  ========================================
Word  Bits    Field
====  ======  ========================================
0     31      1 (start of packet)
0     30:28   type, 2
0     7:0     min_points
1     15:0    step_center, in 1/64 pixel
1     27:16   step_angle, in 2^-16 rad
====  ======  ========================================

The commit packet is one word: bit 31 set and type 3.

5.3 Window table
----------------

The block holds two tables of the fields in section 5.2: the shadow table,
which edits write, and the active table, which the pixel ingest and the fits
use. The reset values are given in the following table.

=============  =====  ===========  ==========================================
Field          Bits   Reset value  Meaning
=============  =====  ===========  ==========================================
enable         1      0            window is used
threshold      8      0            pixel level of the silhouette edge
col_lo         10     0            first column of the window
col_hi         10     0            last column of the window
line_lo        12     0            first line of the window
line_hi        12     0            last line of the window
sample_base    10     0            first sample column
sample_step    6      0            spacing of the eight sample columns
half_width     15     0            half the body width, 1/64 pixel
half_height    15     0            half the body height, 1/64 pixel
min_points     8      8            fewest points on each axis (global)
step_center    16     16           center step limit, 1/64 pixel (global)
step_angle     12     16           angle step limit, 2^-16 rad (global)
=============  =====  ===========  ==========================================

Sample column ``c`` (0 to 7) of a window is ``sample_base + c * sample_step``.

A commit checks the shadow table and answers with one status packet. The
checks are made in the following order, and the first that fails gives the
answer:

1. Every enabled window has ``col_lo < col_hi``, ``line_lo <= line_hi``,
   ``line_hi - line_lo <= 183``, ``sample_base >= col_lo`` and
   ``sample_base + 7 * sample_step <= col_hi``. Otherwise the answer is
   ``COMMIT_RANGE`` with the lowest failing window.
2. No line lies in the line ranges of more than four enabled windows.
   Otherwise the answer is ``COMMIT_CROWDED`` with the lowest enabled window
   whose ``line_lo`` lies in five or more ranges of enabled windows.

A commit that passes is answered with ``COMMIT_ACCEPTED`` and the generation
that the table will carry. The shadow table becomes the active table at the
next ``pix_sop``, and the generation number (8 bits, 0 after ``rst_pix_n``)
is incremented there. From an accepted commit until that ``pix_sop``, every
edit and commit is refused with ``BUSY`` and leaves the shadow table
unchanged. A commit that fails leaves both tables unchanged. A commit whose
check ends in the same ``clk_pix`` cycle as a ``pix_sop`` beat is taken, or
later, activates at the following ``pix_sop``. A ``pix_sop`` that reaches the
block after the ``COMMIT_ACCEPTED`` word has left on ``host_out`` always
activates the table.

5.4 Block to host
-----------------

The block sends result packets (type 1, six words) and status packets (type
2, one word). The status packet is laid out as shown in the following table.

====  ======  ================================================
Word  Bits    Field
====  ======  ================================================
0     31      1 (start of packet)
0     30:28   type, 2
0     27:24   code
0     23:19   window (COMMIT_RANGE, COMMIT_CROWDED), else 0
0     9       host-side reset (RESET)
0     8       pixel-side reset (RESET)
0     7:0     generation
====  ======  ================================================

The status codes are listed in the following table. The generation field holds
the generation that the table will carry for ``COMMIT_ACCEPTED`` and the
active generation otherwise.

====  ===============  ============================================
Code  Name             Sent
====  ===============  ============================================
0     RESET            first packet after a reset
1     COMMIT_ACCEPTED  commit passed its checks
2     COMMIT_RANGE     commit failed check 1
3     COMMIT_CROWDED   commit failed check 2
4     BUSY             edit or commit while an accepted table waits
5     BAD_PACKET       unknown type or window 20 and above
====  ===============  ============================================

The result packet is laid out as shown in the following table.

====  ======  ======================================================
Word  Bits    Field
====  ======  ======================================================
0     31      1 (start of packet)
0     30:28   type, 1
0     27:23   window
0     22:15   generation of the pass
0     14:12   result status
0     11:8    iterations, 0 to 8
1     8:0     points on the vertical sides (``nv``)
1     24:16   points on the horizontal sides (``nh``)
2     19:0    center x, signed, 1/64 pixel
3     19:0    center y, signed, 1/64 line
4     17:0    angle, signed, 2^-16 rad
5     30:0    mean squared residual, (1/64 pixel)^2, saturated
====  ======  ======================================================

The result status codes are listed in the following table.

====  ==========  ==================================================
Code  Name        Meaning
====  ==========  ==================================================
0     CONVERGED   the last step was within both step limits
1     ITER_LIMIT  eight iterations without convergence
2     FEW_POINTS  ``nv`` or ``nh`` below ``max(min_points, 1)``
3     SINGULAR    the angle term of the normal matrix is not positive
4     OVERRUN     the window was still pending when its first line
                  came again; the pass was skipped for it
5     TRUNCATED   the pass ended before the window's last line
====  ==========  ==================================================

``OVERRUN`` and ``TRUNCATED`` packets carry the window and generation in word
0 and zero in every other field.

6. Edge extraction
==================

6.1 Slots and window state
--------------------------

A window is open on the lines ``line_lo`` to ``line_hi`` of a pass, using the
active table of that pass. At each window's first line the block decides
whether the window takes part in the pass. A window whose previous result is
still pending (section 8.1) skips the whole pass. It then gets one
``OVERRUN`` packet, sent after its pending result, and none of its rows is
written in that pass. A window that takes part holds one of four slots from
its first line to its last. Windows that open on the same line take the
lowest free slots in ascending window order. The commit checks guarantee a
free slot.

6.2 Left and right points
-------------------------

On each line ``L`` of an open window, ``p[x]`` is the pixel at column ``x``
and ``thr`` the window's threshold. Only pairs with both pixels in the column
range count, that is ``col_lo < x <= col_hi``.

- Left point: the first ``x`` with ``p[x-1] >= thr`` and ``p[x] < thr``.
  Its position is ``64*(x-1) + floor(64*(p[x-1]-thr) / (p[x-1]-p[x]))``.
- Right point: the last ``x`` with ``p[x-1] < thr`` and ``p[x] >= thr``.
  Its position is ``64*(x-1) + floor(64*(thr-p[x-1]) / (p[x]-p[x-1]))``.

Both positions are 10.6 columns. A line without such a pair gives an invalid
point (all zeros) in its place.

6.3 Top and bottom points
-------------------------

At each sample column ``s`` of an open window, ``q[L]`` is the pixel of column
``s`` on line ``L``. Pairs of lines count from the window's second line:
``line_lo < L <= line_hi``.

- Top point: the first ``L`` with ``q[L-1] >= thr`` and ``q[L] < thr``.
  Its position is ``16*(L-1) + floor(16*(q[L-1]-thr) / (q[L-1]-q[L]))``.
- Bottom point: the last ``L`` with ``q[L-1] < thr`` and ``q[L] >= thr``.
  Its position is ``16*(L-1) + floor(16*(thr-q[L-1]) / (q[L]-q[L-1]))``.

Both positions are 12.4 lines.

6.4 Point format
----------------

A point is 32 bits, as shown in the following table.

======  =====================================================================
Bits    Field
======  =====================================================================
31      valid
30:29   side: 0 left, 1 right, 2 top, 3 bottom
28      0
27:16   line ``L`` (left and right) or sample column ``s`` (top and bottom)
15:0    position: 10.6 column (left and right), 12.4 line (top and bottom)
======  =====================================================================

6.5 Edge-point store
--------------------

The store has eight banks of 512 words of 64 bits. Line ``j = L - line_lo``
of window ``w`` is one word, left point in bits 31:0 and right point in bits
63:32, at address ``24*w + floor(j/8)`` of bank ``j mod 8``. Row ``24*w + 23``
holds the column points: bank ``c`` holds the top point of sample column ``c``
in bits 31:0 and its bottom point in bits 63:32, written by half-word. The
column row is cleared in every bank at the end of the window's first line. A
later bottom point overwrites an earlier one. Rows 480 to 511 are unused.

A window is done at the end of its last line, once the store has accepted
every write of that line.

7. Fit
======

7.1 Sweeps
----------

A fit runs sweeps over a done window's words: each sweep reads every line row
of the window and its column row once, with one center ``(cx, cy)``, one angle
``theta`` and its cosine and sine ``(c, s)``. The first sweep starts from
``cx = 32*(col_lo + col_hi)``, ``cy = 32*(line_lo + line_hi)`` and
``theta = 0``. The start center, the line count and the body size come from
the table that was active when the window was done, and the global fields
(``min_points``, ``step_center``, ``step_angle``) from the table that is
active when the fit starts. Invalid points are skipped. The sums of a sweep do not
depend on the order of its points.

7.2 Point arithmetic
--------------------

All arithmetic is on integers; ``>>>`` is an arithmetic right shift (floor
division by a power of two). Each valid point gives ``(px, py)`` in 1/64 pixel:
``px = position`` and ``py = 64*L`` for left and right points,
``px = 64*s`` and ``py = 4*position`` for top and bottom points. Then:

.. code-block:: text

   X  = clamp(px - cx, -65536, 65535)
   Y  = clamp(py - cy, -65536, 65535)
   u  = (c*X + s*Y) >>> 15
   v  = (c*Y - s*X) >>> 15
   vertical = abs(abs(u) - half_width) <= abs(abs(v) - half_height)
   e  = u - half_width  if vertical and u >= 0
        u + half_width  if vertical and u < 0
        v - half_height if not vertical and v >= 0
        v + half_height if not vertical and v < 0
   r  = clamp(e, -2048, 2047)

The clamp on ``X`` and ``Y`` keeps every point within 1,024 pixels of the
center, so ``u`` and ``v`` fit 18 bits signed. The clamp on the residual
limits a stray point's weight to that of a point 32 pixels off its side, and
keeps the products in the lane to 18 x 18, 18 x 12 and 12 x 12 bits.

A sweep accumulates the sums in the following table, in 64-bit two's
complement.

=====  ======================  ======================
Sum    Vertical points         Horizontal points
=====  ======================  ======================
nv     count                   .
nh     .                       count
sv     v                       .
svv    v*v                     .
svr    v*r                     .
srv    r                       .
su     .                       u
suu    .                       u*u
sur    .                       u*r
srh    .                       r
srr    r*r                     r*r
=====  ======================  ======================

7.3 Solver
----------

After each sweep the solver takes the sums and, with ``m = max(min_points,
1)``, computes the following. ``sdiv(N, D, k, q)`` is
``min(floor(abs(N) * 2^k / D), 2^q - 1)`` with the sign of ``N``, for
``D > 0``.

.. code-block:: text

   if nv < m or nh < m:            stop, FEW_POINTS, no update
   ra = floor(2^24 / nv)
   rb = floor(2^24 / nh)
   t1 = (sv  * ra) >>> 24
   e1 = (srv * ra) >>> 24
   t2 = (su  * rb) >>> 24
   e2 = (srh * rb) >>> 24
   sa = svv + suu - sv*t1 - su*t2
   if sa <= 0:                     stop, SINGULAR, no update
   n3 = sur - svr + t1*srv - t2*srh
   d3 = sdiv(n3, sa, 16, 16)
   d1 = e1 + ((t1*d3) >>> 16)
   d2 = e2 - ((t2*d3) >>> 16)
   theta' = clamp(theta + d3, -32768, 32768)
   cx'    = clamp(cx + ((c*d1 - s*d2) >>> 15), -524288, 524287)
   cy'    = clamp(cy + ((s*d1 + c*d2) >>> 15), -524288, 524287)
   (c', s') = cordic(theta')

The fit stops with ``CONVERGED`` when ``abs(d1) <= step_center``,
``abs(d2) <= step_center`` and ``abs(d3) <= step_angle``, and otherwise with
``ITER_LIMIT`` after the eighth sweep. Else the next sweep runs with the new
center, angle, cosine and sine. The result carries the updated center and
angle, and the counts and residual of the last sweep. A stop without update
(``FEW_POINTS``, ``SINGULAR``) carries the center and angle of the last sweep.
The iteration count is the number of sweeps run. The residual is
``min(floor(srr / (nv + nh)), 2^31 - 1)``, or 0 when ``nv + nh = 0``.

``cordic(theta)`` gives the cosine and sine in units of 2^-15:

.. code-block:: text

   x = 19898
   y = 0
   z = theta
   for i in 0 .. 15:
       if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
       else:      x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
   c = x
   s = y

with the arctangent table ``T`` = 51472, 30386, 16055, 8150, 4091, 2047, 1024,
512, 256, 128, 64, 32, 16, 8, 4, 2 (``round(atan(2^-i) * 2^16)``). The start
values are ``cordic(0) = (32770, -1)``.

8. Results
==========

8.1 One answer a window a pass
------------------------------

Every window that is enabled in a pass's active table gets exactly one packet
for that pass: a fit result (``CONVERGED``, ``ITER_LIMIT``, ``FEW_POINTS`` or
``SINGULAR``), ``OVERRUN`` or ``TRUNCATED``. At ``pix_eop`` every enabled
window that is not done and was not skipped gets ``TRUNCATED`` without a fit,
whether it has opened or not. A window is pending from the moment it is done
until the last word of its result packet is in the output FIFO. A window
that comes due for an ``OVERRUN``, or a ``TRUNCATED``, while an earlier one of
the same kind is not yet in the output FIFO gets one such packet, with the
later generation.

8.2 Order
---------

Done windows are fitted in the order in which they become done, and windows
that become done at the end of one line in ascending slot order. Up to two
windows are fitted at once. Result packets of a pass leave in the order in
which their fits stop, so the order within a pass is free for the host.
Packets of different passes can leave in any order, except that an
``OVERRUN`` follows its window's pending result. Status
packets are sent in the order of the host packets that they answer, and may
come between result packets.

8.3 Back-pressure
-----------------

A packet is written into the output FIFO only when all of it fits. While
``host_out_ready`` is low, finished fits wait for the packer, the fit engine
stops once both fit slots hold finished results, and done windows wait in the
fit queue. The pixel ingest never waits: a new pass's window that is still
pending at its first line is skipped as in section 6.1.

8.4 Where requests meet
-----------------------

The outcome wherever two requests can meet on one resource is given in the
following table.

=========================================  ==========================================
Case                                       Outcome
=========================================  ==========================================
store write and lane read on one bank      the read goes first; the write waits at
in one cycle                               most one cycle; no bank takes two commands
edit or commit against ``pix_sop``         an edit or commit takes effect after its
                                           last word; activation uses the table as
                                           committed before the ``pix_sop`` beat
two commits                                the second is refused with ``BUSY`` until
                                           the first is activated
results within a pass                      completion order, free for the host
new pass against a pending window          ``OVERRUN`` for that pass, after the
                                           pending result
``rst_host_n`` against a packet in flight  input: the partial packet is discarded;
                                           output: FIFO words are lost and the
                                           packet being queued is sent again whole
                                           after ``RESET``
``rst_pix_n`` against a packet in flight   input and output packets are discarded;
                                           fits and tables are cleared
=========================================  ==========================================

9. Throughput
=============

With ``N_LANES = 2`` and ``host_out_ready`` high, the last word of a window's
result packet leaves on ``host_out`` within 3,600 ``clk_pix`` cycles of the
last beat of the window's last line when the window finds a fit context idle
(``window_cycles``), and a pass's last result word leaves within 7,500
``clk_pix`` cycles of the pass's last pixel beat (``pass_tail_cycles``).
The tail figure holds when at most four windows end on the pass's last line
and the fit engine is idle when that line ends. Windows placed so that each
group of up to four windows ending on one line ends at least 28 lines after
the previous group meet this condition.

With ``host_out_ready`` high and the nominal clocks, the status packet that
answers a host packet is on ``host_out`` at most 28 ``clk_host`` cycles after
the edge that takes the packet's last word for a commit, and at most 9 cycles
for a refused edit or a ``BAD_PACKET``. One cycle is added for each word
ahead of it in the output FIFO or being written there, and 20 cycles for an
earlier commit whose check has not ended. The bound allows each FIFO
pointer synchronizer its three stages and one more cycle for the clock
phase, the commit check 44 ``clk_pix`` cycles, and the output register one
``clk_host`` cycle.
