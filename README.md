# SCE strip-centering engine (IHP SG13G2)

The SCE finds the center, angle and fit residual of up to 20 nozzle bodies in
each revolver pass of a pick-and-place head camera. It extracts subpixel
silhouette edges from the pixel stream (four pixels a clock at 118 MHz),
stores them in eight 512x64 SRAM banks, fits a rectangle of known size to each
window's points in two fit lanes with a shared solver, and returns one result
packet per nozzle on a 32-bit host link. This repository holds the RTL, its
testbench and reference model, the constraints and the physical flow for IHP
SG13G2, and the sign-off configuration.

![Routed layout, run r06](runs/r06_final.png)

The picture shows the routed block of run r06: the two SRAM rows (pins
facing the central channel), the logic packed along the channel, and the
TopMetal1 supply straps. The placement by unit is in runs/r06_units.png.

## Status

The design is not signed off. The last full `signoff` run (r03s, commit
`42f0f46`) judged the RTL of the freeze at `107a628`. The RTL was changed
after it for a fault in the sweep engine (commit `d1c922c`,
doc/design_review.rst section 4), and the fixed RTL has not yet had a full
sign-off run.

Run r06 (runs/r06_trial.rst) tried the closure changes of this round on the
fixed RTL, from the floorplan on 12 threads: `scan_en` timed in shift mode
and held to the shift rate in the flow, the SRAM pin cells fixed beside
their pins before any logic is placed, the hold repair around them (the
cause of RSZ-3009), 20% slew and capacitance margins before routing, the
diode loads split before detailed routing, and a fill keepout beside the
nets of critical paths. Sign-off's timing checks on its final database
(run r06s, commit `df64e34`, `--only slack,clocks,electrical`) pass in
both modes at every corner, with no slew, capacitance or fanout miss. Its
repair stage ran with the repair of the r05 flow and did not converge in
two rounds. The repair now sizes the nets that it adds with their wires
(commits `8fee96e`, `0f9f070`): repeated from the routed r06 database (run
r06b), its first round left setup at +0.059 ns and no slew or capacitance
miss, and its second round still mended two nets over the fanout limit.

The figures below come from the runs named in the table (runs/runs.rst,
runs/r06_trial.rst, runs/r05_rebuild.rst, runs/r03_closure.rst). Figures
of run r03s are those of the frozen RTL and are not yet repeated on the
fixed RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow, functional / shift mode | >= 0 | +0.035 / +17.588 ns | r06s |
| setup, typical / fast, functional mode | >= 0 | +3.193 / +3.904 ns | r06s |
| hold, fast / typical / slow, both modes | >= 0 | +0.026 / +0.082 / +0.135 ns | r06s |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner | r06s |
| clock-pin slew | <= 150 ps | 121.0 ps | r06s |
| clocks check (insertion, skew, port skew) | signoff's limits | 16 of 16 pass; clk_pix 3.601 ns, clk_host 2.387 ns at slow; spread 0.465 ns; port skew 0.262 ns | r06s |
| setup with the fill drawn as grounded metal (upper bound) | >= 0 | -0.273 ns, TNS -1.13 ns, 15 endpoints (+0.035 ns without fill) | r06 (`make fill-timing`) |
| SRAM pins: A_DOUT load, input slew, cells beside the pins | 55 fF, 0.45 ns, 60 um | 25.6 fF, 0.160 ns, every driver and diode within 31.2 um | r06 (`make sram-check`) |
| TopMetal2 shapes | none | none | r05 (`make check-tm2`) |
| strict antenna deck | ratio <= 220 | pass, worst 200.5, 3 gates marked, no SRAM gate | r05 (`make antenna-strict`) |
| window_cycles (first read to result) | <= 3,600 | 3,454 | f05 |
| pass_tail_cycles (last beat to last result word) | <= 7,500 | 6,686 | f05 |
| synthesized cells (buffers and ties aside) | planned 32,000; ceiling 96,000 | 91,413 (20,721 flops) | r05 |
| die | <= 6,452,400 um2 | 5,367.84 x 1,202.04 um (6.452 mm2) | r05 |
| testbench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | f05 |
| short-window sweep trace against the model | equal | 34 fits, 103 sweeps equal; the old start timing fails with 29 problems | `make sweep-trace` |
| line and branch coverage | >= 90% | 97.83%, 96.64% | f05 |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | f05 |
| global route overflow | 0 | 0 (Metal2 52.1%, Metal3 49.1%) | r06g |
| router violations, antennas | 0 | 0, 0 after detailed route | r06d |
| density (kit's deck) | kit's rules | every metal 36 to 42%, Activ 36.1% with the fill on the r03 database; TM2.c fails, since TopMetal2 belongs to the chip | fill trial on r03 |
| equivalence, gate-level runs, IR drop, DRC, LVS, views | pass | pass on the frozen RTL's layout | r03s |
| sky130 reference: cells, setup at ss_100C_1v60 (synthesized netlist) | ceiling 64,000 | 81,368 (20,721 flops), -1.036 ns | k03 |
| cross-kit result words, workload | identical | 484 of 484 identical in value and cycle | k02, again at `d1c922c` |

Closed on the fixed RTL (run f05 and the CI checks): function of the RTL
against the reference model in 12 testbench runs, coverage, mutants, the
sweep trace against the model, the cross-kit comparison and the sky130
reference synthesis. Closed on run r06 (r06s): setup and hold in both modes
at every corner, the clock checks, and every slew, capacitance and fanout
limit. Closed on the frozen RTL's layout (run r03s) and not yet repeated on
the fixed RTL: equivalence, gate-level runs, crossings, structure, power
grid, IR drop, DRC and LVS, and the hand-off views.

Open:

- The closure run: `make signoff` from a fresh clone with an empty build/,
  with `signoff run --record`, has not been run on the present flow. Run r06
  is a trial (synthesis copied from r05, stages restarted after each fix).
  Its full sign-off (equivalence, gate-level runs, DRC with the density
  rules, LVS, IR drop, views) was not run, and neither were the scan shift,
  the clock report and the strict antenna deck on its database.
- The repair stage does not yet end with a round that finds nothing to do:
  in r06b, round 2 mended two nets over the fanout limit (12 and 10 loads
  with the router's diodes). The chain's wall time within five hours is not
  yet measured.
- The hand-off views in views/ are still those of run r03.
- The kit's density rule TM2.c asks 25 to 70% TopMetal2 over the block's
  extent, which belongs to the chip (signoff/pending, `tool:` row). The chip
  must fill TopMetal2 over the block (doc/integration.rst, section 9).
- The flow's and sign-off's extraction skip the metal fill. With the fill
  drawn as grounded metal (`make fill-timing`, the upper bound), setup at
  slow is -0.273 ns on 15 endpoints in run r06, although a fill keepout of
  1.5 um on the wire's own layer was applied (signoff/pending, own row).
- The sky130 reference misses 80 MHz at synthesis by 1.036 ns, and its
  layout checks do not apply to a synthesized-only netlist (`tool:` rows).
- Size: 2.6 times the plan, within the ceiling (doc/spec.rst, section 5.3).
- Weaknesses kept (doc/design_review.rst, section 3): the 128-cycle minimum
  gap between passes, one OVERRUN or TRUNCATED packet per window over two
  passes, the RESET status bit 9 ambiguity when the resets come close
  together, three lanes not supported, the four-state reset run on the
  netlist only, the FIFO three-stage rule not simulatable, and two surviving
  mutants that no port can show.

## Tools

The flow needs the installed tools only: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 and sky130
PDKs under `$PDK_ROOT`.

## Test command

    make ci

`make ci` checks the generated case files, runs `signoff` on the lock,
design, testbench, coverage and mutants, runs the sweep trace against the
model and its self-test, synthesizes and places the block,
checks the constraints, the floorplan, the four-state reset run, the
TopMetal check, the LEF pin check and the strict antenna report reader (each
with a self-test on a bad input), runs `signoff --early` on the placed
database, and runs the cross-kit comparison with its self-test. It takes
about 25 minutes.

`make signoff` builds the block from the checkout to GDS (the repair stage
included) on 12 threads, builds the hand-off views (`make views`), and then
runs the full `signoff run --record` in the background beside the own
checks on the same database: the LEF pin check, floorplan and utilization,
TopMetal, clock report, scan shift through every chain, four-state reset
run, SRAM pin check, fill timing (`make fill-timing`), strict antenna deck
and the cross-kit comparison, each with its self-test where it has one.
build/signoff_steps holds each step's log and wall time, and the wall time
of each flow stage (scripts/stage_times.py). `make release` runs the same
chain with `signoff run --release`. Only SIGNOFF PASS is signed off.

Other targets: `make sky130` (the sky130 reference synthesis and its timing),
`make views-compare` (Liberty models against flat timing), `make correlation`
(estimated against extracted parasitics), `make unit-picture`.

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
| doc/ | specification, interface, test plan, plan findings, integration notes |
| views/ | committed hand-off views (LEF, Liberty, SDC) |
| designs/ | design description of the sky130 reference |
| runs/ | run table, run records and pictures |
