# SCE strip-centering engine (IHP SG13G2)

The SCE finds the center, angle and fit residual of up to 20 nozzle bodies in
each revolver pass of a pick-and-place head camera. It extracts subpixel
silhouette edges from the pixel stream (four pixels a clock at 118 MHz),
stores them in eight 512x64 SRAM banks, fits a rectangle of known size to each
window's points in two fit lanes with a shared solver, and returns one result
packet per nozzle on a 32-bit host link. This repository holds the RTL, its
testbench and reference model, the constraints and the physical flow for IHP
SG13G2, and the sign-off configuration.

![Routed layout, run r02](runs/r02_final.png)

The picture shows the routed block of run r02: the two SRAM rows (pins
facing the central channel), the logic packed along the channel, and the
TopMetal1 supply straps.

## Status

The design is not signed off. The RTL is frozen at commit `107a628`, and the
die is fixed at 5,367.84 x 1,202.04 um (6.452 mm2). Run r02 took the frozen
RTL from synthesis to a routed GDS and through the full `signoff` run, whose
verdict is SIGNOFF FAIL: setup, hold, electrical limits and clock-pin slew
miss (all listed in signoff/pending, run record runs/r02_first_pass.rst,
report lines in runs/r02_signoff.txt). Its constrained and exceptions misses
were mended by commit `001f41d` and pass on the same database.
The figures below come from the runs named in the table, at the commits given
in runs/runs.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_pix setup, slow, functional mode | >= 0 | -1.594 ns over 16 endpoints (TNS -4.51 ns) | r02s |
| hold, fast / typical, both modes | >= 0 | -0.057 ns (95 endpoints) / -0.024 ns (4) | r02s |
| window_cycles (first read to result) | <= 3,600 | 3,333 | testbench at `107a628` |
| pass_tail_cycles (last beat to last result word) | <= 7,500 | 6,439 | testbench at `107a628` |
| synthesized cells (buffers and ties aside) | planned 32,000; ceiling 96,000 | 90,928 (20,721 flops) | r02 |
| die | 4.5:1 from the area at 52% | 5,367.84 x 1,202.04 um (6.452 mm2) | r02 |
| utilization | 52% | 52.00% at the floorplan, 53.53% placed | r02 (`make check-floorplan`) |
| testbench runs, RTL and both netlists | all pass | 11 of 11; gatesim 22 of 22 | r02s |
| line and branch coverage | >= 90% | 97.6%, 96.2% | r02s |
| mutants caught | 85% of 30, 70% of 20 | 90%, 80% | r02s |
| equivalence, RTL against netlist, crossings | pass | pass | r02s |
| clk_pix insertion and register spread at slow | judged by the clocks check | 3.495 ns, 0.459 ns | r02 (`make clock-report`) |
| clock-pin slew at typical | <= 150 ps | 193.6 ps on 2 pins | r02s |
| slew, capacitance, fanout | Liberty and SDC limits | 13 slew and 33 capacitance misses | r02s |
| global route overflow | 0 | 0 (Metal2 52%, Metal3 48%) | r02g |
| router violations, antennas | 0 | 0, 0 | r02d, r02s |
| static IR drop | <= 2.5% | 0.11% on each net (45.9 mW on the workload) | r02s |
| LVS | clean | clean | r02s |
| DRC | clean | clean in the kit's decks (density not checked) | r02s |
| TopMetal2 shapes | none | none (`make check-tm2`) | r02 |
| scan shift through all chains | pass | 8 of 8 chains | r02 (`make scan-shift`) |

Closed: function of the RTL and of both netlists against the reference
model, coverage and mutants, equivalence and RTL against the final netlist,
crossings, structure, power grid, IR drop, routing, antennas, LVS, the
floorplan and its checks, the own layout checks, the lane count
(`N_LANES = 2`, runs/b01_lane_count.rst).

Open: setup on the output FIFO's full check into the packer and hold on
scan data pins, slew and capacitance on long nets, two clock pins over the
slew limit. The repair stage on the routed database (`flow/eco.tcl`,
`make eco`, rerouting in full) took setup to -0.190 ns and hold to +0.006 ns
(run r02f), but its new route left 82 slew and 48 capacitance misses, so it
is not yet the final database (runs/r02_first_pass.rst). Also open: the sky130 reference synthesis
and the cross-kit comparison, the strict antenna deck, and the size, which is
2.6 times the plan (doc/spec.rst, section 5.3).

## Tools

The flow needs the installed tools only: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 and sky130
PDKs under `$PDK_ROOT`.

## Test command

    make ci

`make ci` checks the generated case files, runs `signoff` on the lock,
design, testbench, coverage and mutants, synthesizes and places the block,
checks the constraints, the floorplan, the four-state reset run and the
TopMetal check (each with a self-test on a bad input), and runs
`signoff --early` on the placed database. It takes about 30 minutes.

`make signoff` builds the block from the checkout to GDS, runs the own
layout checks (floorplan and utilization, TopMetal, clock report, scan shift
through every chain, four-state reset run, each with its self-test) and then
the full `signoff run`. It takes about five hours on 8 threads, most of it in
detailed routing and the DRC decks. Only SIGNOFF PASS is signed off.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL; kit wrappers in rtl/kit/ihp and rtl/kit/sky130 |
| tb/ | top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated case files and bad inputs of the own checks |
| constraints/ | SDC of the flow and of the func and shift modes |
| flow/ | flow settings and Tcl hooks, make rules |
| scripts/ | own checks and CI |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, test plan, review |
| runs/ | run table, run records and pictures |
