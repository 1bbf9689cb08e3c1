# SCE strip-centering engine (IHP SG13G2)

The SCE finds the center, angle and fit residual of up to 20 nozzle bodies in
each revolver pass of a pick-and-place head camera. It extracts subpixel
silhouette edges from the pixel stream (four pixels a clock at 118 MHz),
stores them in eight 512x64 SRAM banks, fits a rectangle of known size to each
window's points in two fit lanes with a shared solver, and returns one result
packet per nozzle on a 32-bit host link. This repository holds the RTL, its
testbench and reference model, the constraints and the physical flow for IHP
SG13G2, and the sign-off configuration.

![Routed layout, run r13](runs/r13_final.png)

The picture shows the routed block of run r13, the database of release
1.2: the two SRAM rows (pins facing the central channel), the logic packed
along the channel, and the TopMetal1 supply straps. The placement by unit
is in runs/r13_units.png.

## Status

**Release 1.2, commit `e45216b` with the r13 build: SIGNOFF PASS by
`signoff`, and every own check of the closure chain passes; the kit's
extra DRC rules have not run on its GDS yet.**
Release 1.2 keeps the function, outline, pins, SRAM rows, power grid and
limits of release 1.1 and meets the two goals of signoff/sce.toml: power
on the workload at typical 36.99 mW with the SRAM accesses counted (goal
40.9 mW; release 1.1 48.18 mW) and 2,475,832 um2 of standard cells (goal
2,480,000 um2; release 1.1 2,609,967 um2).

The closure run r13 (runs/r13_closure.rst) built the block with `make
signoff` from a fresh clone of commit `004481d` with an empty build/, on 12
threads, in 3 h 53 min to GDS. Its chain's own `signoff run --record`
ended in `SIGNOFF FAIL sce: 28 passed; failed: rebuilt`, the one failure
being the comparison of its views with the committed views of release 1.1;
the goals passed there (5 of 5). Its views were then committed (commit
`e45216b`), and `signoff run --release` on the same build at that commit
(run r13r, 19:25 to 19:58) ended in `SIGNOFF PASS sce: 30 passed`, rebuilt
9 of 9, goals 5 of 5 and record 17 of 17 among them. Every own check of
its chain passed, the fill-timing bound (+0.043 ns with the fill drawn as
grounded metal), the strict antenna deck, the SRAM check and the cross-kit
comparison (484 words identical) among them. Against release 1.1, the clock tree is built with buffers
sized to their loads (buf_4 leaves, no dummy loads), the scan enable tree
and the tie cells are smaller, the tree buffers whose loads slew too slowly
after the balancing step are stepped up, and a power recovery step after
the global route repair makes cells on paths with slack smaller (records
w01, r12 and r13). The first closure run of release 1.2, r12 (commit
`8873fb7`), met the power goal and missed the area goal by 16,623 um2.

Release 1.1 (commit `8a7e560`, run r10, runs/r10_closure.rst) stays
buildable from its commit: SIGNOFF PASS (runs r10r and r10s), a rebuild
(run r11) gave every database and view byte for byte, and the kit's extra
DRC rules passed on its GDS (runs/r10_drc_extra.txt).

The figures below come from the runs named in the table (runs/runs.rst,
runs/r13_closure.rst, runs/r10_closure.rst): release 1.2 is commit
`e45216b` with the r13 build (runs r13 and r13r), release 1.1 commit
`8a7e560` with the r10 build (run r10r).

| Target | Limit | Release 1.2 (r13) | Release 1.1 (r10) |
|---|---|---|---|
| setup WNS / TNS at slow, functional / shift mode | >= 0 | +0.105 / +10.444 ns, TNS 0 | +0.094 / +17.578 ns, TNS 0 |
| setup at typical / fast, functional mode | >= 0 | +3.226 / +3.989 ns | +3.212 / +4.016 ns |
| hold, fast / typical / slow, both modes | >= 0 | +0.019 / +0.047 / +0.054 ns | +0.015 / +0.086 / +0.134 ns |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner (worst 280.8 fF for 300, fanout 4 for 8) | no miss (worst 288 fF for 300, fanout 8 for 8) |
| clock-pin slew | <= 150 ps | 117.5 ps, 0 of 20,615 pins over | 121.1 ps, 0 over |
| clocks check (insertion, skew, port skew) | signoff's limits | 16 of 16 pass; clk_pix 3.545 ns, clk_host 2.193 ns at slow; spread 1.067 ns; port skew 0.604 ns | 16 of 16 pass; clk_pix 3.600 ns, clk_host 2.385 ns; spread 0.466 ns; port skew 0.263 ns |
| IR drop | <= 2.5% | 0.111% (VSS), 0.115% (VDD) at 37.0 mW | 0.127% (VSS), 0.120% (VDD) at 47.6 mW |
| DRC, LVS | clean | clean (590 main rules), clean (364,475 instances, 128 ports) | clean (590), clean (354,915 instances, 128 ports) |
| equivalence, gate-level runs, crossings, structure, grid, power | pass | pass (gate-level 24 of 24) | pass (gate-level 24 of 24) |
| die | <= 6,452,400 um2 | 5,367.84 x 1,202.04 um (6.452 mm2); utilisation 57.87% | same die; utilisation 59.98% |
| power on the workload at typical, SRAM accesses counted (release 1.2 goal) | <= 40.9 mW | 36.99 mW (36.39 by sign-off's table, 0.603 counted SRAM accesses) | 48.18 mW (47.57 + 0.603), goal not set then |
| cell area (release 1.2 goal) | <= 2,480,000 um2 | 2,475,832 um2 | 2,609,967 um2, goal not set then |
| window_cycles (first read to result) | <= 3,600 | 3,454 | 3,454 |
| pass_tail_cycles (last beat to last result word) | <= 7,500 | 6,686 | 6,686 |
| testbench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | 12 of 12 |
| line and branch coverage | >= 90% | 97.83%, 96.64% | 97.83%, 96.64% |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | 96.7%, 95% |
| synthesized cells (buffers and ties aside) | planned 32,000; ceiling 96,000 | 91,413 (20,721 flops), the netlist of r10 | 91,413 (20,721 flops) |
| global route overflow, router violations | 0 | 0, 0 | 0, 0 |
| hand-off views rebuilt | equal | 9 of 9 (r13r) | 9 of 9 (r10r) |
| SRAM pins: A_DOUT load, input slew, cells beside the pins | 55 fF, 0.45 ns, 60 um | 25.5 fF, 0.177 ns, every driver and diode within 31.9 um; self-test fails as it must | 25.6 fF, 0.160 ns, within 31.2 um |
| strict antenna deck | ratio <= 220 | pass, worst 200.6, 4 gates marked, none over 220 | pass, worst 200.5, 4 gates marked, no SRAM gate |
| TopMetal2 shapes | none | none | none |
| scan shift through every chain | all bits | 8 of 8 chains | 8 of 8 chains |
| setup with the fill drawn as grounded metal (upper bound) | >= 0 | +0.043 ns, TNS 0 (+0.105 ns without fill) | +0.078 ns, TNS 0 (+0.094 ns without) |
| kit's extra DRC rules | clean | not run on the r13 GDS (open, pending row `own:drc_extra:r13`) | clean (862 rules, 0 markers; runs/r10_drc_extra.txt) |
| cross-kit result words, workload | identical | 484 of 484 identical in value and cycle, at 8.47 and 12.5 ns (at `e45216b`) | 484 of 484 identical in value and cycle |
| sky130 reference: cells, setup at ss_100C_1v60 (synthesized netlist) | ceiling 64,000 | 81,368 (20,721 flops), -1.036 ns (`make sky130` at `e45216b`) | same (k03, at `8a7e560`) |

The release 1.2 column is sign-off's release run r13r and the r13 chain's
own checks (`make sram-check`, `make antenna-strict`, `make check-tm2`,
`make scan-shift`, `make fill-timing`, `make crosskit`); the release 1.1
column is r10r and the r10 chain.

Open:

- The kit's extra DRC rules have not run on the r13 GDS of release 1.2
  (about three hours on 3 jobs, and not beside another sign-off run for
  memory); the own pending row `own:drc_extra:r13` holds it. They passed
  on the GDS of release 1.1.
- Weaknesses of the flow of release 1.2, found in trials beside r13
  (runs/r13_closure.rst, section 7) and not in its flow: the last repair
  round's changes are timed only on their estimate (a fourth round mended
  r12's -0.0017 ns hold miss in trial t15), the antenna passes after the
  power recovery add untimed fanout buffers (trial t16: setup -1.966 ns at
  global route; a setup repair in each pass, trial t17: -0.222 ns), and
  every tied SRAM pin keeps a tie cell and a diode of its own (14,530 um2;
  shared among neighbouring pins in t16 and t17, 2,441,740 um2 at global
  route against r13's 2,469,589). The changes are in runs/a3_flow.patch.
- The register clock spread of the sized tree is 1.067 ns at slow against
  0.466 ns in release 1.1 (no limit binds it; port skew passes at 0.604
  ns for 1.2), and the fill-timing bound is +0.043 ns against +0.078 ns.
- Sign-off's power check leaves out the SRAM access energy that the
  Liberty gives under the macro's enable conditions (3.2 uW a macro
  against 75 uW counted; the same in r13's sign-off run, signoff 1.6d);
  the row stays in signoff/pending as a `tool:` row, and the configuration
  adds the count from `make activity`.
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
  tried again with signoff 1.6d on 2026-12-28, `--only
  placement,macros,routing,slack` on the build of `e45216b`: same result).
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
