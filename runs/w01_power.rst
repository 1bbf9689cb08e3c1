.. ===========================================================================
.. w01_power.rst    Record w01: where the power of release 1.1 goes
.. ===========================================================================

========================================================================
Record w01: where the power of release 1.1 goes
========================================================================

Release 1.1 (run r10) is signed off at 47.57 mW on the sustained workload at
the typical corner, with 2,609,967 um2 of standard cells. This record
divides that power by cell group, follows the clock network level by level,
counts the workload's SRAM accesses and clock gate openings, sorts the
buffers by the stage that added them, and ends with the plan for release
1.2 and the trials that judged it at the clock tree and global route.

The database is that of run w01, ``make final`` at 12 threads from a fresh
clone of commit ``75376f5`` with build/ linked to an empty folder, on a
machine that replaced the one of r10 and r11 (22:22 to 01:42, 3 h 20 min).
No flow input differs from commit ``2329e79``, which built r10. Its
``6_final.odb`` is r10's byte for byte (sha256 ``2be2ed4f...2895a6ae``).
Sign-off's power check was run alone on it (``--only power``, run w01m)
from a clone of ``75376f5`` whose configuration adds ``[power] macro_mw``
(section 4) and a pending row for the power check. The addition enters
``power_mw`` only, not the instance table. The full sign-off run of the
committed configuration is section 8. The figures of sections 1, 2 and 5
are those of ``make power-census`` on this build (excerpts in
``w01_power.txt``).

1. Power by group
=================

Sign-off's power check (``signoff run signoff/sce.toml --only power``)
runs the workload on the final netlist and applies its activity to the
extracted database at the typical corner. Its report gives each instance
(``power/instances.tsv``), and ``power/clocks.log`` marks the clock network
and the sequential cells. The following table sums them by group
(``scripts/power_groups.py``); the clock network is every buffer and
inverter that a clock reaches through buffers, inverters and clock gates,
the tree builder's dummy loads included, and the hold delay cells count as
data buffers.

======================================  =======  ========  ======
Group                                   Cells    mW        Share
======================================  =======  ========  ======
clock tree buffers and inverters        6,855    27.449    57.7%
clock gates                             339      0.636     1.3%
registers                               20,615   17.494    36.8%
SRAM macros (sign-off)                  8        0.025     0.1%
logic                                   66,640   1.158     2.4%
data buffers and inverters              23,140   0.812     1.7%
fill, decap, tie and diode cells        237,318  0.000     0.0%
total                                   354,915  47.574
SRAM accesses (own count, section 4)    8        0.603
total with the SRAM accesses                     48.177
======================================  =======  ========  ======

Of the tree's 27.45 mW, 27.07 mW is in its 5,472 sg13g2_buf_16 cells; the
tree also holds 1,143 sg13g2_inv_1 and 240 other cells, many of them the
builder's dummy loads (1,457 in the tree builder's log), which drive
nothing. The clock network and the registers together are 95.8% of the
power. The registers' 17.49 mW is nearly all their clock pins.

2. Clock network by level
=========================

The census (``scripts/clock_census.tcl``) walks each clock from its port and
gives every cell its level, the gate above it, its fanout, the span of its
output net's pins and its input slew; the power is sign-off's instance
power. The parasitics are the flow's extraction of the final database,
nominal at typical and scaled for slow (``6_final_sram_slow.spef``). The
following table gives the clk_pix tree outside the gates by level; every
level of it toggles in every cycle.

=====  =====  ===============================  ======  =========  ===========  ======
Level  Cells  Cells by size                    Mean    Span of    Input slew   mW
                                               fanout  nets (um)  typ / slow
                                                                  (ns)
=====  =====  ===============================  ======  =========  ===========  ======
1-5    5      buf_16 (trunk, 900 um steps)     1.2     2,955      0.105/0.135  0.183
6-18   129    buf_16 124, inverters 5          1.4     20,968     0.116/0.148  3.131
19-22  179    buf_16 155, others 24            2.3     36,495     0.088/0.111  4.366
23-26  68     buf_16 60, others 8              2.8     20,441     0.108/0.139  1.994
27     64     buf_16 64                        5.1     23,498     0.059/0.081  2.687
28     304    buf_16 294, inverters 10         6.8     26,392     0.153/0.182  6.983
29     77     dummy loads of several sizes     0       0          0.033/0.052  0.348
=====  =====  ===============================  ======  =========  ===========  ======

Levels 6 to 26 hold the tree builder's H-tree to the 322 clk_pix gates and
its delay chains, which hold the 2,009 ungated registers back to the gates'
latency: 199 of the cells outside the gates are the builder's delay
buffers (all buf_16, 111 of them with fanout 1), at 5.15 mW. Level 28 holds the leaves of
the ungated registers, each a buf_16 driving about 7 register clock pins.
Behind the gates lie 5,822 more clk_pix tree cells (4,561 buf_16 and 1,127
inv_1 dummy loads), which take 7.20 mW; 5.75 mW of that is in the 236
cells behind the two point writer gates that are open in 99.99% of cycles
(section 3). The
clk_host tree has 52 cells outside its gates (0.56 mW) and 155 behind them.

The insertion delay at the register clock pins is given in the following
table (the census's own reading; the sign-off clock report of r10 gave
3.600 and 2.385 ns at slow with its own parasitics).

========  ===================================  ===================================
Clock     Typical: min / mean / max (ns),      Slow: min / mean / max (ns),
          worst clock pin slew                 worst clock pin slew
========  ===================================  ===================================
clk_pix   2.293 / 2.478 / 2.629, 0.104         3.504 / 3.780 / 3.993, 0.140
clk_host  1.629 / 1.693 / 1.840, 0.121         2.433 / 2.505 / 2.758, 0.165
========  ===================================  ===================================

3. Clock gates and ungated registers
====================================

The workload run counts, at every rising edge of each gate's clock, whether
the gate passes the edge (``make activity``, ``scripts/activity_count.sh``:
the RTL with the locked testbench, clk_pix at 8.47 ns, 327,044 clk_pix and
138,504 clk_host edges in 2,770,063 ns, the length of sign-off's workload
too). The 339 gates hold 18,547 of the 20,615 registers, and the
register-weighted mean open share is 6.5%. The following table groups the
gates by their open share.

============  =====  =========
Open share    Gates  Registers
============  =====  =========
never open    40     320
below 1%      247    13,484
1 to 10%      46     3,578
10 to 50%     1      148
above 90%     5      1,017
============  =====  =========

The five gates above 90% are in the ingest unit. The point writer's pipe
and pick gates (``u_ingest/u_writer``, 99.988%, 977 registers) open in
every cycle in which the write port is not stalled, and the count,
previous and state-line gates (91.5%, 40 registers) at every pixel beat.
The 1,017 registers behind them take 5.13 mW.

No gate holds 2,068 registers, which take 10.37 mW, 59% of the registers'
17.49 mW. They are given by unit in the following table.

================================  =========  ======  ==================
Unit                              Registers  mW      Share of registers
================================  =========  ======  ==================
u_ingest                          643        3.682   21.0%
u_sweep/u_solver                  596        2.808   16.0%
u_window_state                    207        1.031   5.9%
gen_lane[0..1]                    178        0.885   5.1%
u_ingest edge slots               116        0.560   3.2%
u_sched                           63         0.331   1.9%
gen_bank[0..7]                    48         0.229   1.3%
u_sweep                           40         0.190   1.1%
u_link FIFOs (both clocks)        106        0.305   1.7%
u_ingest/u_writer                 23         0.117   0.7%
others (packer, config, parser,   48         0.227   1.3%
return, reset, link)
================================  =========  ======  ==================

The largest groups are the ingest beat delay line (399 registers, loaded
at every beat), the solver's multiplier stages (565 registers, loaded in
every cycle but read only with their stage's valid) and the window state's
flags and fit queue (207). A study of the same workload run
(``scripts/register_enables.sh``, with a monitor that compares each group
with a copy held by the proposed enable) found enables that the RTL already
has for 1,845 of them behind 42 new gates, open in 0.05 to 15% of cycles
except the delay line (92%). At the Liberty's 2.99 uW for a register's
clock pin at 118 MHz this would save 3.6 mW, less the new gates' own pins.

4. SRAMs
========

Each bank's reads and writes in the workload run were counted at the
macro's clock pin (``make activity``). The energy of an access is the
Liberty's A_CLK internal power at typical (68.8967 pJ for a read, 80.0160 pJ
for a write), read from the file at run time. The following table sets the
count beside sign-off's power of each macro.

====  ======  ======  ==============  ===============  =============
Bank  Reads   Writes  Energy (nJ)     Own figure (mW)  Sign-off (mW)
====  ======  ======  ==============  ===============  =============
0     2,361   675     216.7           0.0782           0.0032
1     2,347   671     215.4           0.0778           0.0032
2     2,316   662     212.5           0.0767           0.0032
3     2,287   654     209.9           0.0758           0.0032
4     2,268   647     208.0           0.0751           0.0033
5     2,248   640     206.1           0.0744           0.0033
6     2,212   628     202.6           0.0732           0.0031
7     2,183   617     199.8           0.0721           0.0031
all   18,222  5,194   1,671.0         0.603            0.025
====  ======  ======  ==============  ===============  =============

The macros are accessed in 0.70% (reads) and 0.20% (writes) of the clk_pix
cycles. The Liberty gives the access energy as internal power of A_CLK
under the conditions A_MEN, A_WEN and A_REN. Sign-off gives each macro
3.2 uW, which is less than the access energy at 0.04% of the cycles and
includes the macro's leakage (0.40 uW in the Liberty), so most of the
access energy is left out. How the tool weighs the conditions was not
examined, since sign-off's checks are not audited here; what was seen is
the figure. It is listed in signoff/pending as a 'tool:' row. Sign-off
notes that nothing fails under that row (run w01m), since the power check
has no limit of its own; the row stays, with the reason, until the tool
counts the accesses. From this record on, the configuration
adds the counted figure, 0.0754 mW a macro (the mean of the eight banks),
to sign-off's power with ``[power] macro_mw``, and a trial run of the
power check with it gave ``power_mw`` 48.177 on this database. Release
1.1 counted the same way is therefore 48.18 mW.

5. Buffers by origin
====================

Each buffer and inverter of the final database is given the first stage
whose database holds its name (``scripts/cell_list.tcl`` on each stage,
``scripts/cell_origin.py``). Cells of the clock network that first appear at
the clock tree stage are the tree's; other cells new at that stage are the
hold repair's (hold delay cells) or the setup repair's.

=========================================  ======  =========  ======
Origin                                     Cells   Area um2   mW
=========================================  ======  =========  ======
clock tree (builder, trunks, splits,       6,855   257,656    27.449
far-sink and SRAM clock buffers)
placement (repair during global            12,118  93,300     0.604
placement)
placement repair (fanout and slew, scan    4,062   70,402     0.043
enable tree)
floorplan (SRAM pin buffers and diodes'    1,600   31,933     0.016
drivers)
hold repair after the tree                 1,249   20,396     0.033
synthesis                                  3,380   18,850     0.044
global route repair                        373     5,372      0.018
routed repair, rounds 1 and 2              242     3,919      0.041
ports                                      108     800        0.013
setup repair after the tree                8       85         0.000
all                                        29,995  502,714    28.261
=========================================  ======  =========  ======

Buffers and inverters are 19% of the cell area, and the clock tree alone
is 10% of it (257,656 of 2,609,967 um2), nearly all in buf_16.

6. Plan
=======

The clock network and the registers' clock pins take most of the power, so
the plan works on the tree first. Each change below has its estimated
saving (census at the clock tree stage, section 7) and its risk. Every
change that the trials justify goes into one closure run, r12, from a
fresh clone with an empty build/.

==  ===================================  ==============  ===================================
#   Change                               Estimate        Risk
==  ===================================  ==============  ===================================
1   Tree leaves of buf_4 and no dummy    -7.8 mW,        clk_pix mean insertion +0.16 ns at
    loads (``CTS_ARGS`` in               -28,000 um2     slow, so port budgets move with it;
    ``flow/config.mk``)                  of tree         255 more hold buffers after the
                                         buffers         tree; clock pin slew unchanged
2   Tree buffers sized to their loads    -2.7 mW,        arrivals spread wider (standard
    (``flow/clock_sizing.tcl``, after    -58,000 um2     deviation 0.099 ns against 0.071),
    the tree builder)                    more            about 500 more hold buffers after
                                                         the tree; fewer hold endpoints and
                                                         better setup at global route
3   Registers that no gate holds moved   -3.6 to -6.1    an RTL change: each new gate's
    behind gates with enables that the   mW (registers   enable stuck at one gives the
    RTL has (42 gates over 1,845 of the  only)           same outputs, so its mutants
    2,068 registers, section 3)                          cannot be caught; four enables
                                                         have long paths; results must
                                                         leave at the same cycles
4   Point writer's pipe payload behind   up to -5 mW     an RTL change: the stages' valid
    its stage's valid (977 registers                     bits stay on the pipe gate; same
    and 185 tree buffers now open in                     mutant and cycle risks as 3
    99.99% of cycles)
5   Scan enable tree with buf_4 inner    -26,000 um2     scan_en paths in shift mode;
    buffers and buf_2 leaves (now                        setup after the tree -0.17 ns
    buf_8 and buf_4)                                     against -0.19 (t09, t06)
6   One tie cell for up to 8 pins (now   -17,000 um2     none in timing; moves every
    one a pin, 1,547 tiehi and 1,173                     later stage (t10, section 7)
    tielo)
==  ===================================  ==============  ===================================

Changes 1, 2, 5 and 6 are judged in section 7 and go into r12. With them the
estimate gives the tree about 10.5 mW less than release 1.1, which would
take release 1.1's 48.18 mW (SRAM accesses counted) to about 37.7 mW,
under the 40.9 mW goal. The cell area after the tree stage falls from
2,593,473 to 2,485,153 um2. The global route repair, hold repair and
routed repair added 16,500 um2 after that stage in r10. With change 6
(trial t10) the area at global route is 2,483,703 um2, and the routed
repair added 6,400 um2 after global route in r10, so r12 may still miss
the 2,480,000 um2 goal by about 10,000 um2; the sizes of the placement
repair's buffers (163,700 um2 in section 5) are the next candidates for
area. Changes 3 and 4 change the RTL, which stays frozen
unless the breakdown names a cause and every result leaves at the same
cycle. They are kept for a second attempt, should r12 miss the power goal.


7. Trials at the clock tree and global route
============================================

Each trial restarts from w01's placed database (``3_place.odb``) and runs the
clock tree stage at 3 threads, with the tree builder's arguments given as
``CTS_ARGS`` on make's command line. The stage includes the flow's own tree
fixes, the setup repair and the hold repair after the tree. The power of the
tree buffers is the census's estimate (``scripts/clock_census.tcl`` at
typical with placement parasitics, each gated cell's dynamic power scaled by
its gate's open share from section 3), so every trial is judged with the
same estimate; on w01 it gives 25.95 mW where sign-off gives the tree
27.45 mW on the routed database. The arrivals are those of the
20,012 clk_pix register clock pins at the slow corner.

The builder's arguments in every trial are those of release 1.1
(``-sink_clustering_enable -repair_clock_nets``, buffer distance 400 um,
clusters of 8 within 60 um) with the following changes.

=====  ==============================================================
Trial  Change
=====  ==============================================================
t01    buffers buf_4, buf_8 and buf_16, root buf_16, leaves buf_4,
       no dummy loads
t02    buffers buf_8 and buf_16, root buf_16, leaves buf_8, no dummy
       loads
t03    no dummy loads
t04    t01 with buf_8 as the tree buffer
t05    t01 with buf_4 as the tree buffer
t06    t01 and ``flow/clock_sizing.tcl`` (slew 0.15 ns at slow, stage
       growth 15 ps), with the parasitics estimated again after it
t09    t06 from the committed ``flow/config.mk``, with the scan enable
       tree's inner buffers buf_4 and its leaves buf_2
t10    t09 with the tie cells shared (``flow/tie_share.tcl``), from
       synthesis at 12 threads
=====  ==============================================================

The trials gave the following figures after the clock tree stage.

=====  =========  ========  =========  =========  =============  ===================
Trial  Tree mW    Tree      Tree       Hold       Setup WNS      clk_pix arrival at
       (census)   buffers   buffer     buffers    after repair   slow, 1% / 50% /
                            area um2              (ns)           99% (ns)
=====  =========  ========  =========  =========  =============  ===================
w01    25.95      6,855     249,580    1,249      -0.20          3.155 / 3.330 / 3.524
t01    18.18      5,410     221,110    1,504      -0.16          3.349 / 3.490 / 3.678
t02    20.02      5,395     227,401    1,145      -0.10          3.132 / 3.288 / 3.494
t03    24.50      5,392     244,291    929        -0.11          3.154 / 3.267 / 3.412
t04    18.58      5,362     203,450    1,996      -0.27          3.478 / 3.620 / 4.235
t05    18.90      5,427     198,778    2,692      -0.43          4.022 / 4.257 / 4.815
t06    15.47      5,404     162,806    2,011      -0.19          3.341 / 3.503 / 3.838
t09    15.47      5,404     162,806    2,011      -0.17          3.341 / 3.503 / 3.838
=====  =========  ========  =========  =========  =============  ===================

Trial t09 gives the clock network of t06 exactly; its smaller scan enable
tree took the cell area after the tree stage from 2,511,102 um2 (t06) to
2,485,153 um2, against 2,593,473 um2 for w01.

Removing the dummy loads (t03) saved 1.4 mW. Leaves of buf_4 (t01) saved
another 6.3 mW; the leaves of the ungated registers then take 3.1 mW.
Giving the builder a smaller tree buffer (t04, t05) added buffers and
levels and widened the arrivals, for no saving. The builder keeps
sg13g2_buf_16 for its inner levels and its delay chains, so t06 sizes them
afterwards: every tree buffer but the trunks starts at buf_2 and steps up
while the slew at its loads, or at theirs, exceeds 0.15 ns at slow, or while
its stage (input pin to loads) is more than 15 ps longer than with its
original cell. A resized cell loses its nets' parasitics until they are
estimated again, so each round is judged after a new estimate. The tree
settled after 10 rounds in t06 (224 s on a copy of t01's database), and a
last estimate follows, since without it the balancing step that comes next
read arrivals 0.15 ns early (a first run of t09). A first version, which
judged each buffer at once, saw the resized nets without wires, and the
mean register arrival grew by 1.35 ns and the latest by 2.14 ns once
estimated again; it was stopped. Bounds of 30 and 8 ps spread the arrivals
more than 15 ps did (2.47 to 6.69 ns, and 3.41 to 4.37 ns after the
balancing step), and those trials were stopped there.

Trials w01, t01, t06, t09 and t10 went on to global route (t10 at 12
threads, the others at 3), with the
following result.

=====  ========  ==============  ==============  =============  ================
Trial  Overflow  Setup WNS /     Hold endpoints  Cell area      Wire length (um)
                 TNS (ns)        repaired        um2
=====  ========  ==============  ==============  =============  ================
w01    0         -0.238 / -1.7   280             2,603,530      11,097,712
t01    0         -0.257 / -2.3   180             2,569,902      11,085,904
t06    0         -0.199 / -2.1   97              2,518,146      11,094,091
t09    0         -0.201 / -2.3   97              2,492,285      11,087,236
t10    0         -0.100 / -0.4   176             2,483,703      11,045,462
=====  ========  ==============  ==============  =============  ================

Trial t10 is the flow of t09 with the tie cells shared (change 6), built
from synthesis at 12 threads, so its placement is a new one. After the
tree stage it read worse than t09 (setup -0.60 ns, 2,216 hold buffers, and
the balancing step moved 1,002 sinks for a register spread of 3.364 to
4.591 ns), but the global route repair took it to -0.100 ns, the best of
the trials there, and it kept 2,720 tie cells down to 353 (the ties that
drive the scan_out ports stay). Its placement, not the ties, most likely
decides those differences; they show that the tree stage's figures of one
placement do not carry to another.

The setup figures are those of the global route repair's last pass (its
worst endpoint is a lane register, as in r10); r10 closed the same setup
miss in its routed repair rounds. t06 therefore meets setup and hold as
well as release 1.1 did at the same stage, with no overflow, and t09 does
so at 111,000 um2 less cell area than w01.


8. Sign-off of the w01 build
============================

The full sign-off run of the configuration of commit ``75376f5`` on the w01
build (``signoff run signoff/sce.toml -j 8``, 01:43 to 02:20, from the w01
clone) ended as follows::

    figures: ... cell_area_um2=2.61e+06 wire_length_um=8.5219e+06 power_mw=47.574 period_ns=8.47
             setup_slack_ns=0.093742 hold_slack_ns=0.015099 ...
    SIGNOFF FAIL sce (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults

The one failure is the views check, since this run built no views
(``make final`` only): ``there is no file build/views/sce.lef``. Every
other check passed with r10's figures, and the record check compared them
with runs/signoff.csv (17 of 17). Lock was not applicable only because the
clone lay outside the project's folder. The machine therefore rebuilds
release 1.1 and signs it as before, and the breakdown above is that of the
release's database.

9. Not done
===========

The closure run r12 of the changes in section 6 was not run in this
session: the rebuild of release 1.1 that this record needed took the
machine's first 3 h 20 min, and r12 takes about five hours. The tie cell
change (6) needed a merging step of its own, since ``repair_tie_fanout
-max_fanout 8`` on the floorplan still gave one tie cell a pin (1,547
became 1,552). A first merging script deleted the spare cells and nets
through the database alone, and the floorplan step then crashed in
write_sdc (signal 11) on the net of a tie that drives a scan_out port; the
committed ``flow/tie_share.tcl`` leaves such ties alone and edits through
the timer's network commands (trial t10, section 7). The wire spans of section 2 are the
half perimeters of each net's pins, not routed lengths.
