# SCE strip-centering engine (IHP SG13G2)

The SCE finds the center, angle and fit residual of up to 20 nozzle bodies in
each revolver pass of a pick-and-place head camera. It extracts subpixel
silhouette edges from the pixel stream (four pixels a clock at 118 MHz),
stores them in eight 512x64 SRAM banks, fits a rectangle of known size to each
window's points in two fit lanes with a shared solver, and returns one result
packet per nozzle on a 32-bit host link. This repository holds the RTL, its
testbench and reference model, the constraints and the physical flow for IHP
SG13G2, and the sign-off configuration.

![Routed layout, run r10](runs/r10_final.png)

The picture shows the routed block of run r10, the database of release
1.1: the two SRAM rows (pins facing the central channel), the logic packed
along the channel, and the TopMetal1 supply straps. The placement by unit
is in runs/r10_units.png.

## Status

**Release 1.1, commit `8a7e560`: SIGNOFF PASS by `signoff`, and every own
check of the closure chain passes.** The kit's extra DRC rules, which
sign-off leaves out, pass on the release GDS in a separate run
(runs/r10_drc_extra.txt).

The closure run r10 (runs/r10_closure.rst) built the block with `make
signoff` from a fresh clone of commit `2329e79` with an empty build/, on 12
threads, in 3 h 16 min to GDS. Its views were committed (commit `8a7e560`),
and `signoff run --release` on its build (run r10r) ended in `SIGNOFF PASS
sce: 31 passed`; `signoff run --record` on the same build and commit (run
r10s) ended in `SIGNOFF PASS sce: 30 passed` with the same figures and
wrote the record in runs/signoff.csv. Its own checks all passed, among them the fill-timing
bound (+0.078 ns with the fill drawn as grounded metal), which had failed in
release 1.0 (commit `c1529fa`, run r09, -0.057 ns). The record of r10s and the
documents are committed on top of `8a7e560`, with no change to the flow,
the constraints or the views.

A rebuild from a fresh clone of commit `fec74db` with an empty build/ (run
r11, runs/r11_rebuild.rst, 12 threads) gave every database and view of r10
byte for byte, and a GDS that equals r10's but for the dates that the
merge step writes (`scripts/gds_compare.py`); its chain passed every step
unattended, its own `signoff run --record` included (`SIGNOFF PASS`, the
same figures, a record equal to the committed one).

Work on release 1.2 goes on: the same function, outline, pins and
limits at 15% less power and 5% less cell area, as two goals in
signoff/sce.toml (power on the workload at typical at most 40.9 mW with the
SRAM accesses counted, cell area at most 2,480,000 um2). Record w01
(runs/w01_power.rst) divides release 1.1's power: the clock tree is 58% of
it and the registers' clock pins 37%, and sign-off leaves the SRAM access
energy out (a `tool:` row; the configuration adds the counted 0.603 mW,
which makes release 1.1 48.18 mW). The first closure run of release 1.2,
r12 (runs/r12_closure.rst, `make signoff` from a fresh clone of commit
`8873fb7`, 12 threads), built the clock tree with buf_4 leaves and no dummy
loads, with its buffers sized to their loads, a smaller scan enable tree
and shared tie cells. Its sign-off (`SIGNOFF FAIL`, 24 passed) met the
power goal at 38.24 mW and missed the area goal at 2,496,623 um2, and it
failed on nine SRAM pins whose shared tie nets ran across the die (slew
up to 2.49 ns), on 75 register clock pins over 150 ps at typical where
the balancing step loaded buffers after their sizing, on one hold path
at fast (-0.0017 ns), and on the views, which stopped on 12 far-sink clock
buffers whose names the extraction could not map back.

The present commit carries the second attempt, whose closure run (r13) has
not been run: ties of SRAM pins are no longer shared, the far-sink clock
buffers of the routed repair get names that the views' extraction can map,
tree buffers whose loads slew too slowly after the balancing step are
stepped up (flow/clock_slew.tcl), and a power recovery step after the global route repair makes the cells
of paths with slack smaller (trial t14 at global route: 2,460,178 um2
against r12's 2,483,703, no overflow, no slew miss, setup -0.193 ns).
Release 1.1 stays the signed-off release.

The figures below come from the runs named in the table (runs/runs.rst,
runs/r10_closure.rst); they are those of commit `8a7e560` and the r10
build, with the two goals of release 1.2 beside them, measured on
release 1.1 and on run r12 (commit `8873fb7`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup WNS / TNS at slow, functional / shift mode | >= 0 | +0.094 / +17.578 ns, TNS 0 | r10r |
| setup at typical / fast, functional mode | >= 0 | +3.212 / +4.016 ns | r10r |
| hold, fast / typical / slow, both modes | >= 0 | +0.015 / +0.086 / +0.134 ns | r10r |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner (worst 288 fF for 300, fanout 8 for 8) | r10r |
| clock-pin slew | <= 150 ps | 121.1 ps, 0 of 20,615 pins over | r10r |
| clocks check (insertion, skew, port skew) | signoff's limits | 16 of 16 pass; clk_pix 3.600 ns, clk_host 2.385 ns at slow; spread 0.466 ns; port skew 0.263 ns | r10r |
| IR drop | <= 2.5% | 0.127% (VSS), 0.120% (VDD) at 47.6 mW | r10r |
| DRC, LVS | clean | clean (590 main rules), clean (354,915 instances, 128 ports) | r10r |
| equivalence, gate-level runs, crossings, structure, grid, power | pass | pass (gate-level 24 of 24) | r10r |
| die | <= 6,452,400 um2 | 5,367.84 x 1,202.04 um (6.452 mm2); utilisation 59.98% | r10r |
| window_cycles (first read to result) | <= 3,600 | 3,454 | r10r |
| pass_tail_cycles (last beat to last result word) | <= 7,500 | 6,686 | r10r |
| testbench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | r10r |
| line and branch coverage | >= 90% | 97.83%, 96.64% | r10r |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | r10r |
| synthesized cells (buffers and ties aside) | planned 32,000; ceiling 96,000 | 91,413 (20,721 flops) | r10 |
| global route overflow, router violations | 0 | 0, 0 | r10 |
| hand-off views rebuilt | equal | 9 of 9 | r10r |
| SRAM pins: A_DOUT load, input slew, cells beside the pins | 55 fF, 0.45 ns, 60 um | 25.6 fF, 0.160 ns, every driver and diode within 31.2 um; self-test fails as it must | r10 (`make sram-check`) |
| strict antenna deck | ratio <= 220 | pass, worst 200.5, 4 gates marked, no SRAM gate | r10 (`make antenna-strict`) |
| TopMetal2 shapes | none | none | r10 (`make check-tm2`) |
| scan shift through every chain | all bits | 8 of 8 chains | r10 (`make scan-shift`) |
| setup with the fill drawn as grounded metal (upper bound) | >= 0 | +0.078 ns, TNS 0 (+0.094 ns without fill) | r10 (`make fill-timing`) |
| kit's extra DRC rules | clean | clean (862 rules, 0 markers, 10,279 s on 3 jobs) | r10 (`signoff/sce_drc_extra.toml`, runs/r10_drc_extra.txt) |
| cross-kit result words, workload | identical | 484 of 484 identical in value and cycle (also at `8a7e560`) | r10 (`make crosskit`) |
| sky130 reference: cells, setup at ss_100C_1v60 (synthesized netlist) | ceiling 64,000 | 81,368 (20,721 flops), -1.036 ns | k03; same at `8a7e560` |
| power on the workload at typical, SRAM accesses counted (release 1.2 goal) | <= 40.9 mW | release 1.1: 48.18 mW (47.57 by sign-off, 0.603 counted SRAM accesses), missed; r12: 38.24 mW, met | w01 (`make power-census`), r12 |
| cell area (release 1.2 goal) | <= 2,480,000 um2 | release 1.1: 2,609,967 um2, missed; r12: 2,496,623 um2, missed | r10r, w01, r12 |

Open:

- Release 1.2: the first closure run r12 (commit `8873fb7`) met the power
  goal but missed the area goal by 16,623 um2 and failed sign-off on SRAM
  tie slews, clock pin slews, one hold path and the views
  (runs/r12_closure.rst, section 5). The present commit carries the
  second attempt (tie sharing without SRAM pins, far-sink buffer names,
  clock buffers stepped up after balancing, power recovery after the
  global route repair); its closure run r13 has not been run. The trial
  to global route (t14) gives 2,460,178 um2, and r12's growth after that
  stage would leave about 7,000 um2 under the goal.
- Sign-off's power check leaves out the SRAM access energy that the
  Liberty gives under the macro's enable conditions (3.2 uW a macro
  against 75 uW counted); the row stays in signoff/pending as a `tool:`
  row, and the configuration adds the count from `make activity`.
- The GDS carries the date of its build, so a rebuild's sha256 differs
  from the release's (run r11); `python3 scripts/gds_compare.py A.gds
  B.gds` compares two GDS files record by record with the dates set aside.
- Fill in timing is closed as an upper bound only: neither the flow's nor
  sign-off's extraction sees the metal fill, and `make fill-timing` draws
  it as grounded metal. The fourth attempt (buffers beside slow drivers
  that have no larger size, in the routed repair) took the bound from
  -0.057 ns (r09) to +0.078 ns.
- The routed repair judges each buffer it adds on its own estimate; the
  next round's extraction decides, and in r10 the third round found
  nothing to repair (estimate +0.103 ns, extraction +0.094 ns). In r08 and
  r09 the estimates had been about 0.1 ns optimistic.
- The kit's density rules are left to the chip (TM2.c asks TopMetal2, which
  belongs to the chip); the block's fill density per layer is in
  doc/integration.rst, section 9.
- The timing models are optimistic against flat timing when the chip
  applies derates (inputs 0.10 to 0.27 ns) and on the resets (1.2 to 3.8
  ns); doc/integration.rst, section 10.1, gives the margins.
- The sky130 reference misses 80 MHz at synthesis by 1.036 ns, and its
  layout checks do not apply to a synthesized-only netlist (`tool:` rows,
  tried again with signoff 1.6d on 2026-12-27: same result).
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
database, runs the cross-kit comparison with its self-test, and counts the
workload's SRAM accesses and clock gate openings (`make activity`) with its
self-test. It takes about 30 minutes.

`make signoff` builds the block from the checkout to GDS (the repair stage
included) on 12 threads, builds the hand-off views (`make views`), and then
runs the full `signoff run --record` in the background beside the own
checks on the same database: the LEF pin check, floorplan and utilization,
TopMetal, clock report, scan shift through every chain, four-state reset
run, SRAM pin check, fill timing (`make fill-timing`), strict antenna deck
and the cross-kit comparison, each with its self-test where it has one,
and the workload's SRAM and clock gate counts (`make activity`). Once
sign-off ends, `make power-census` divides its power report by cell group,
follows the clock network level by level and sorts the buffers by the
stage that added them. build/signoff_steps holds each step's log and wall time, and the wall time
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
