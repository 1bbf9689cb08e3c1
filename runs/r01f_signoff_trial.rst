.. ===========================================================================
.. r01f_signoff_trial.rst    Trial GDS and sign-off of the r01 database
.. ===========================================================================

=====================================
Run r01f: trial GDS and sign-off
=====================================

The unrepaired global-route database of run r01 (RTL of commit ``9f3ca0f``)
was routed in detail with 8 threads (66 minutes, three antenna rounds: 41, 6
and 1 violations, 87 diodes), filled and streamed to GDS, only to learn how
the sign-off run behaves at this size before the frozen RTL reached it. Its
RTL was older than the checkout's, so the logic checks that compare the two
were not meaningful. The run found three faults of the flow and one of the
project's own checks:

- The final netlist could not be read (rtl, structure, crossings, equiv,
  power, ir and the netlist half of gatesim stopped)::

      ERROR: Cannot add cell `\clk_host_trunk_0' because a signal with the
      same name was already created

  The trunk buffers of clock.tcl and the split buffers of clock_fanout.tcl
  drive nets of their own names, 106 in all. The same 106 nets were the ones
  that parasitics found without extracted values.
  ``flow/names.tcl`` now renames such nets after routing.
- The exception check found the scan_en bound into clk_host matching no
  path, since both modes hold scan_en constant. It now applies in the flow
  alone.
- The sdc check found the scan ports delayed in functional mode, where the
  specification gives them no budget.
- ``scripts/check_tm2.py`` reported 9,310 TopMetal1 width markers where the
  kit's deck found none: the GDS keeps net names as shape properties, and the
  merge kept shapes of different properties apart. The script now drops the
  properties before merging, and its self-test has a case for it.

The run also gave the sign-off run's time at this size: routing 16 minutes,
LVS 20 minutes (passed), and the DRC decks over 90 minutes, two of which had
not ended when the run was stopped for run r02. Setup was -0.776 ns at slow
and hold -0.028 ns at fast, on the unrepaired database.
