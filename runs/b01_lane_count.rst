.. ===========================================================================
.. b01_lane_count.rst    Lane count against the throughput limits
.. ===========================================================================

=====================================
Run b01: lane count
=====================================

The plan sets ``N_LANES`` between 1 and 3 to come nearest the planned size,
provided the throughput limits hold at that count. One lane would come
nearest, so the workload run was repeated with ``N_LANES = 1`` (the default
changed in a scratch copy of the RTL at commit ``579ce4a``, the testbench and
case file unchanged). The testbench printed::

    FIGURE window_cycles 8827
    FIGURE pass_tail_cycles 17611

The following table compares the two counts. The limit for the pass tail
scales inversely with the lane count, while the window limit does not.

=======  =============  =====  ================  ======
N_LANES  window_cycles  limit  pass_tail_cycles  limit
=======  =============  =====  ================  ======
1        8,827          3,600  17,611            15,000
2        3,317          3,600  6,420             7,500
=======  =============  =====  ================  ======

One lane misses both limits, so ``N_LANES`` stays at 2. Three lanes were not
run: the sum holding register of the lane assumes at most one read word a
cycle into the lanes, which the two-lane wheel gives and a three-lane wheel
would exceed, so three lanes are not supported by the current sweep logic.

Run b02 repeats the one-lane workload run on commit ``3b5be66``, after the
sweep change, with ``N_LANES = 1`` set in a scratch copy of the RTL and
Verilator seeds 1 to 3. The testbench printed the following figures.

====  =============  ================
Seed  window_cycles  pass_tail_cycles
====  =============  ================
1     9,083          18,124
2     9,083          18,124
3     9,085          18,126
====  =============  ================

One lane still misses both limits. Each one-lane run ends in BENCH FAIL on
these two limits, which is expected with one lane.

