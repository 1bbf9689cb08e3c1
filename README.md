# SCE strip-centering engine (IHP SG13G2)

The SCE finds the center, angle and fit residual of up to 20 nozzle bodies in
each revolver pass of a pick-and-place head camera. It extracts subpixel
silhouette edges from the pixel stream (four pixels a clock at 118 MHz),
stores them in eight 512x64 SRAM banks, fits a rectangle of known size to each
window's points in two fit lanes with a shared solver, and returns one result
packet per nozzle on a 32-bit host link. This repository holds the RTL, its
testbench and reference model, the constraints and the physical flow for IHP
SG13G2, and the sign-off configuration.

![Routed layout, run r09](runs/r09_final.png)

The picture shows the routed block of run r09, the database of release
1.0: the two SRAM rows (pins facing the central channel), the logic packed
along the channel, and the TopMetal1 supply straps. The placement by unit
is in runs/r09_units.png.

## Status

**Release 1.0, commit `c1529fa`: SIGNOFF PASS by `signoff`, with two
items of the block's own sign-off open at the release.** The block is
therefore not signed off in full: the own fill-timing check fails after
three attempts (below). The other item, the kit's extra DRC rules on the
release GDS, has since passed (862 rules, 0 markers; runs/r09_drc_extra.txt).

The closure run r08 (runs/r08_closure.rst) built the block with `make
signoff` from a fresh clone of commit `8886ec3` with an empty build/, on 12
threads; its sign-off failed on one setup endpoint (-0.066 ns). A third
repair round (commit `a62d210`) was then run on r08's build from that stage
(run r09). The r09 chain's sign-off with its views committed, `signoff run
--record` at commit `e00369f` (run r09s), ended in `SIGNOFF PASS sce: 29
passed`, and the release run on the same build at commit `c1529fa` (run
r09r, `signoff run --release`, which compares the figures with that record)
ended in `SIGNOFF PASS sce: 31 passed`.

The figures below come from the runs named in the table (runs/runs.rst,
runs/r08_closure.rst); they are those of commit `c1529fa` and the r09
build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup WNS / TNS at slow, functional / shift mode | >= 0 | +0.010 / +17.585 ns, TNS 0 | r09r |
| setup at typical / fast, functional mode | >= 0 | +3.209 / +4.015 ns | r09r |
| hold, fast / typical / slow, both modes | >= 0 | +0.017 / +0.085 / +0.140 ns | r09r |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner | r09r |
| clock-pin slew | <= 150 ps | 121.1 ps | r09r |
| clocks check (insertion, skew, port skew) | signoff's limits | 16 of 16 pass; clk_pix 3.601 ns, clk_host 2.386 ns at slow; spread 0.465 ns; port skew 0.263 ns | r09r |
| IR drop | <= 2.5% | 0.127% (VSS), 0.121% (VDD) at 47.6 mW | r09r |
| DRC, LVS | clean | clean (590 main rules), clean (128 ports) | r09r |
| equivalence, gate-level runs, crossings, structure, grid, power | pass | pass (gate-level 24 of 24) | r09r |
| die | <= 6,452,400 um2 | 5,367.84 x 1,202.04 um (6.452 mm2); utilisation 59.97% | r09r |
| window_cycles (first read to result) | <= 3,600 | 3,454 | r09r |
| pass_tail_cycles (last beat to last result word) | <= 7,500 | 6,686 | r09r |
| testbench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | r09r |
| line and branch coverage | >= 90% | 97.83%, 96.64% | r09r |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | r09r |
| synthesized cells (buffers and ties aside) | planned 32,000; ceiling 96,000 | 91,413 (20,721 flops) | r08 |
| global route overflow, router violations | 0 | 0, 0 | r08, r09 |
| hand-off views rebuilt | equal | 9 of 9 | r09r |
| SRAM pins: A_DOUT load, input slew, cells beside the pins | 55 fF, 0.45 ns, 60 um | 25.6 fF, 0.160 ns, every driver and diode within 31.2 um; self-test fails as it must | r09 (`make sram-check`) |
| strict antenna deck | ratio <= 220 | pass, worst 200.5, 4 gates marked, no SRAM gate | r09 (`make antenna-strict`) |
| TopMetal2 shapes | none | none | r09 (`make check-tm2`) |
| scan shift through every chain | all bits | 8 of 8 chains | r09 (`make scan-shift`) |
| setup with the fill drawn as grounded metal (upper bound) | >= 0 | **-0.057 ns**, TNS -0.057 ns, 1 endpoint (+0.010 ns without fill) | r09 (`make fill-timing`) |
| kit's extra DRC rules | clean | clean on the r09 GDS (862 rules, 0 markers, 2 h 22 min) | r09 (`signoff/sce_drc_extra.toml`, after the release) |
| cross-kit result words, workload | identical | 484 of 484 identical in value and cycle (also at `c1529fa`) | r09 (`make crosskit`) |
| sky130 reference: cells, setup at ss_100C_1v60 (synthesized netlist) | ceiling 64,000 | 81,368 (20,721 flops), -1.036 ns | k03; same at `c1529fa` |

Open:

- Fill in timing (own check, `make fill-timing`, fails after three
  attempts): neither the flow's nor sign-off's extraction sees the metal
  fill. Drawn as grounded metal, the fill takes setup at slow from +0.010
  to -0.057 ns on one endpoint, `gen_lane[0] sin_x_part[64]`. Its path
  ends in an `a22oi_1`, which has no larger size in the library, driving
  56 fF at 0.75 ns of slew into a buffer 292 um away, so a few fF of fill
  cost 0.07 ns there. The attempts: keepout on the wire's layer (r06,
  -0.273 ns), keepout on three layers by driver slack with a repair margin
  (r07, -0.228 ns), slow drivers near failing made larger with a third
  repair round (r09, -0.057 ns). The next step is a buffer beside that
  driver by a scripted ECO. doc/integration.rst, section 9, gives the
  chip the figure: the block's own fill may cost that lane path up to
  0.068 ns at slow.
- The routed repair's estimate of its own changes was optimistic by about
  0.1 ns on the lane path: +0.073 ns after r08's round 2 where sign-off
  read -0.066 ns, and +0.109 ns after r09's round 3 where it read +0.010
  ns. Each round's changes are timed only by the next round's extraction,
  and sign-off judges the last.
- Sign-off's `lock` check was not applicable in the r09 chain's own run
  (its checkout lay in a folder without the locked limits beside it); the
  release run r09r compared the lock (2 of 2).
- The kit's density rules are left to the chip (TM2.c asks TopMetal2, which
  belongs to the chip); the block's fill density per layer is in
  doc/integration.rst, section 9.
- The timing models are optimistic against flat timing when the chip
  applies derates (inputs 0.11 to 0.27 ns) and on the resets (1.2 to 3.8
  ns); doc/integration.rst, section 10.1, gives the margins.
- The sky130 reference misses 80 MHz at synthesis by 1.036 ns, and its
  layout checks do not apply to a synthesized-only netlist (`tool:` rows,
  tried again with signoff 1.6d: same result).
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
TopMetal check, the LEF pin check, the strict antenna report reader and the
fill-timing judge (each with a self-test on a bad input), runs `signoff --early` on the placed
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
of each flow stage (scripts/stage_times.py). In run r07, sign-off with 8
jobs beside the own checks peaked at about 37 GB of the machine's 47 GB,
and the extra DRC rules run beside the chain ran it out of memory, so
nothing else heavy should run beside it. `make release` runs the same chain with `signoff run
--release`, which compares its figures with the record in runs/signoff.csv;
a record is written only by a run without `--release`. Only SIGNOFF PASS is
signed off.

Sign-off leaves out the kit's density rules (they judge a whole chip and
ask for TopMetal2, which belongs to the chip) and its extra DRC rules (as a
release of over 10,000 cells does); both are set in signoff/sce.toml with
the reasons. `signoff run signoff/sce_drc_extra.toml --only drc --out
build/signoff/sce_drc_extra` runs the extra rules alone on the same GDS
(about two hours on 3 jobs, and about 21 GB of memory; run r07).

Other targets: `make sky130` (the sky130 reference synthesis and its timing),
`make views-compare` (Liberty models against flat timing; `python3
scripts/views_margin.py build/views/compare.txt` sums up the models'
optimism), `make correlation`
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
