.. ===========================================================================
.. r11_rebuild.rst    Run r11: rebuild of release 1.1 from a fresh clone
.. ===========================================================================

========================================================================
Run r11: rebuild of release 1.1 from a fresh clone
========================================================================

Run r11 is ``make signoff`` on a fresh clone of commit ``fec74db`` (the
records of release 1.1), with build/ linked to an empty folder and 12
threads in every flow stage, started at 09:04. No input of the flow changed
from commit ``2329e79``, which run r10 built: ``rtl/``, ``constraints/``,
``flow/``, ``design.json`` and the scripts that the flow calls are the
same, and the commits after ``2329e79`` add views, records and documents.
The run asks whether the committed files rebuild release 1.1 on their own,
and whether the chain passes unattended with its own sign-off step, which
was stopped by hand in r10 (``r10_closure.rst``, section 3). No flow
change was made for it: the remaining item of r10 was a separate DRC run,
not a flow fault.

Beside it ran the kit's extra DRC rules on the r10 GDS (3 cores, 09:04 to
11:56, ``r10_drc_extra.txt``) and a CI run of commit ``efa7e5b`` (11:57 to
12:50, 17 of 17 passed, at nice 10).

1. Layout
=========

Every database of the flow that was compared is byte for byte that of r10
(md5 or sha256, as named), and so are the views; the GDS is equal but
for its dates.

==========================  ==============================================
File                        Against r10
==========================  ==============================================
``1_2_yosys.v``             equal (md5; sha256 ``fe1e89a3...aab832ba``)
``5_1_grt.odb``             equal (md5)
repair rounds' databases    equal (md5: ``5_4_eco_1.odb``,
                            ``5_4_eco_2.odb``, ``5_4_eco.odb``)
``6_1_fill.odb``            equal (md5)
``6_final.odb``             equal (sha256 ``2be2ed4f...2895a6ae``)
``6_final.gds``             equal but for the dates (below); sha256
                            ``ac60feb6...944d6ceb`` against ``7ec8f975...6ab9306f``
views: LEF, Liberty, SDC    equal (``cmp`` with views/, and sha256 against
                            the list of ``r10_closure.rst``, section 7)
views: netlists, SPEF       equal (sha256 in ``build/views/checksums.txt``)
==========================  ==============================================

The GDS differs from r10's only in the dates that the merge step writes:
``python3 scripts/gds_compare.py`` on the two files reads 24,060,066
records in each, of which 213 BGNLIB and BGNSTR records differ, in their
dates only, and no other record differs::

    24060066 and 24060066 records; 213 BGNLIB/BGNSTR date records differ; 0 other records differ
    PASS: the files are equal but for their dates

The comparison was seen to fail on two bad inputs: the r09 GDS against
r10's (15,086,707 other records differ, record counts 23,967,736 and
24,060,066), and a copy of the r11 GDS with one bit of one XY record
flipped (1 other record differs). A rebuild of release 1.1 therefore gives
a GDS whose sha256 is not that of the release; its records, dates aside,
are the same. The flow was not changed to drop the dates, since that would
change the GDS of a release that has been handed over.

The stages' wall times (``build/signoff_steps/stage_times.txt``) are given
in the following table, against r10's. The layout took 3 h 53 min (14,001
s for the chain's build step; r10: 11,804 s): detailed routing ran beside
the extra DRC rules, and repair round 2 beside the CI run.

==========================  =========  =========
Stage                       r11        r10
==========================  =========  =========
synthesis                   4 min 54   3 min 46
global placement            10 min 2   8 min 22
scan, resize, placement     5 min 5    3 min 29
clock tree and repair       9 min 57   7 min 18
global route                15 min 35  13 min 2
detailed route              86 min 4   74 min 3
repair round 1              40 min 22  34 min 8
repair round 2              41 min 45  35 min 22
repair round 3              4 min 37   4 min 2
fill                        3 min 27   3 min 41
final report, GDS           10 min 45  8 min 46
views                       18 min 10  16 min 59
==========================  =========  =========

2. Chain
========

The chain's steps (``build/signoff_steps``) passed one after another with
no step stopped or repeated by hand. Its own sign-off step, ``signoff run
signoff/sce.toml -j 10 --record`` beside the own checks, ran from 13:15 to
13:50 (2,071 s) and ended::

    SIGNOFF PASS sce: 29 passed; not applicable: lock, frozen, levels, faults, record

with ``rebuilt`` 9 of 9 (the views built by the chain against the committed
ones) and the figures line of r10r and r10s: setup 0.093742 ns, hold
0.015099 ns, power 47.574 mW, die 6.4524e+06 um2, synth_cells 1.1271e+05
(the synthesis buffers included), timed_endpoints 1.4453e+05. The lock was
not applicable in this run only because the clone lay outside the
project's folder, so that sign-off found no lock folder beside it to
compare; r10r compared it, 2 of 2. The record that the step
wrote is equal to the committed ``runs/signoff.csv`` (``git status`` in
the clone showed no change).

The own checks gave the figures of r10, their logs equal to r10's but for
paths and times: clock report, scan shift, four-state reset run, SRAM pin
check and their self-tests; fill timing +0.0781 ns with grounded fill
(``make fill-timing``), as in r10. Wall times of the steps (s), against
r10's, are given in the following table.

===============  ======  ======
Step             r11     r10
===============  ======  ======
build            14,001  11,804
views            1,090   1,019
floorplan        24      20
tm2              10      7
clocks           378     363
clocks_self      351     346
scan_shift       137     183
scan_shift_self  152     159
xcheck           131     140
sram             261     252
sram_self        164     155
fill_timing      410     408
signoff          2,071   156 (stopped by hand)
antenna          2,356   2,494
crosskit         75      33
===============  ======  ======

The strict antenna deck (``make antenna-strict``) passed as in r10: 4
gates marked, worst ratio 200.5, none over 220. The cross-kit comparison
passed: 484 words identical in value, clk_pix cycle and clk_host cycle.

The chain ran from 09:04 to 14:30, 5 h 26 min, and reported 21 steps
passed, 0 failed.

3. Release files
================

The files of release 1.1 listed by sha256 in ``r10_closure.rst``, section
7, were compared with those of r11: every one is equal except
``6_final.gds`` (and its copy ``sce.gds`` in the views), which is equal but
for its dates (section 1).

4. Not run, and weaknesses
==========================

- The GDS's dates make its sha256 differ between builds of one database;
  ``scripts/gds_compare.py`` compares the records instead. The flow still
  writes the dates.
- r11 adds no new layout: its figures are those of r10 by construction
  once the databases are equal, and the run shows that the committed
  files rebuild them.
- The kit's density rules were not run (they judge a whole chip).
