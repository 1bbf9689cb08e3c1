# SCE strip-centering engine (IHP SG13G2)

The SCE finds the center, angle and fit residual of up to 20 nozzle bodies in
each revolver pass of a pick-and-place head camera. It extracts subpixel
silhouette edges from the pixel stream (four pixels a clock at 118 MHz),
stores them in eight 512x64 SRAM banks, fits a rectangle of known size to each
window's points in two fit lanes with a shared solver, and returns one result
packet per nozzle on a 32-bit host link. This repository holds the RTL, its
testbench and reference model, the constraints and the physical flow for IHP
SG13G2, and the sign-off configuration.

![Routed layout, run r15](runs/r15_final.png)

The picture shows the routed block of run r15, whose database release 1.5
(run r16) rebuilds exactly: the two SRAM rows (pins facing the central
channel), the logic packed along the channel, and the TopMetal1 supply
straps. The placement by unit is in runs/r15_units.png.

## Status

**Release 1.5, commit `bbb2e01` with the r16 build: SIGNOFF PASS (run
r16r, `signoff run --release`: 30 passed; lock, frozen, levels and faults
not applicable). The kit's extra DRC rules, which sign-off leaves out, are
clean on the r15 GDS, which the r16 GDS equals but for its dates.**

Release 1.5 changes one simulation assertion of release 1.4. The point
writer's `line_work_in_time` checks only a line that closes at least 256
cycles after the line before it, as every 256-beat line does, so a short
line that the interface allows no longer stops a simulation. Its cycle
count is left out of synthesis, and the synthesized netlist is that of
release 1.4 (same sha256). The testbench runs sop_short_eop and
sop_short_sol (a short last line ended by `pix_eop`, and a short line inside
a pass ended by `pix_sol`) fail at the assertion on the RTL of release 1.4
and pass on the present RTL (doc/testplan.rst, section 5.1).

Releases 1.4 and 1.5 repair two RTL faults of release 1.2 and keep its
flow, outline, pins, SRAM rows, power grid, limits and goals:

- A `pix_sop` that closes an open pass after the 128-cycle gap activates
  its table at once. In release 1.2 the activation came about 12 cycles
  late, so the first nine beats of line 0 were compared with the slot's
  previous window (one result in 15 to 30 wrong) and edits just after the
  `pix_sop` were answered `BUSY`.
- The chains that bring each reset port into the other domain have no
  reset, so a pixel-side reset alone cannot report a host-side reset (bit 9
  of the RESET status) through a one-edge skew of reset removal.

The testbench runs `sop_close`, `sop_short` and `sop_edit` (extra bench of
signoff/sce.toml) and `make reset-skew` catch both faults on the RTL of
release 1.2 and pass on the present RTL (doc/testplan.rst, section 5).

Run r16 (runs/r16_closure.rst) built release 1.5 with `make signoff` from
a fresh clone of commit `ab4494f`, build/ empty, on 12 threads, in 3 h 46
min to GDS, and ran the chain's sign-off and own checks as `make release`
in the same clone at `bbb2e01`. Every stage's database, the final one
included, equals that of run r15 (release 1.4) byte for byte, and the GDS
equals r15's but for its dates, so the release flow (four routed repair
rounds, flow commit `83d54f2`) rebuilds the layout exactly. The goals hold: 38.53 mW on the
workload (goal 40.9) and 2,458,381 um2 of cells (goal 2,480,000).

The figures below come from the runs named in the table (runs/runs.rst,
runs/r16_closure.rst, runs/r15_closure.rst, runs/r13_closure.rst): release
1.5 is commit `bbb2e01` with the r16 build (run r16r, and the r16 chain's
own checks), release 1.2 commit `e45216b` with the r13 build (run r13r).
Release 1.4 (commit `58eb5f9`, run r15r) gave the same figures as 1.5 but
for the testbench rows.

| Target | Limit | Release 1.5 (r16) | Release 1.2 (r13) |
|---|---|---|---|
| setup WNS / TNS at slow, functional / shift mode | >= 0 | +0.102 / +8.723 ns, TNS 0 | +0.105 / +10.444 ns, TNS 0 |
| setup at typical / fast, functional mode | >= 0 | +3.193 / +3.859 ns | +3.226 / +3.989 ns |
| hold, fast / typical / slow, both modes | >= 0 | +0.017 / +0.042 / +0.049 ns | +0.019 / +0.047 / +0.054 ns |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner (worst 286.5 fF for 300, fanout 8 for 8) | no miss |
| clock-pin slew | <= 150 ps | 124.1 ps, 0 of 20,616 pins over | 117.5 ps, 0 over |
| clocks check (insertion, skew, port skew) | signoff's limits | 16 of 16 pass; clk_pix 3.769 ns, clk_host 2.056 ns at slow; port skew 0.256 / 0.075 ns (functional), 0.361 ns (shift) | 16 of 16 pass; port skew 0.604 ns |
| IR drop | <= 2.5% | 0.117% (VSS), 0.172% (VDD) | 0.111%, 0.115% |
| DRC, LVS | clean | clean (590 main rules), clean (367,706 instances, 128 ports) | clean (590), clean (364,475 instances) |
| equivalence, gate-level runs, crossings, structure, grid, power | pass | pass (gate-level 24 of 24, crossings 11 of 11) | pass |
| die | <= 6,452,400 um2 | 5,367.84 x 1,202.04 um | same die |
| power on the workload at typical, SRAM accesses counted (goal) | <= 40.9 mW | 38.53 mW | 36.99 mW |
| cell area (goal) | <= 2,480,000 um2 | 2,458,381 um2 | 2,475,832 um2 |
| window_cycles | <= 3,600 | 3,454 | 3,454 |
| pass_tail_cycles | <= 7,500 | 6,686 | 6,686 |
| testbench runs on the RTL | all pass | 12 of 12 (16 items), extra bench 5 of 5 | 12 of 12 |
| line and branch coverage | >= 90% | 97.85%, 96.55% by the own bench (98.49%, 97.66% with the extra bench, run r15b) | 97.83%, 96.64% |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | 96.7%, 95% |
| synthesized cells | planned 32,000; ceiling 96,000 (buffers and ties aside) | 91,318 logic cells, 112,590 by sign-off's count | 91,413 aside (112,713 by sign-off's count) |
| hand-off views rebuilt | equal | 9 of 9 | 9 of 9 |
| SRAM pins: A_DOUT load, input slew, cells beside the pins | 55 fF, 0.45 ns, 60 um | 24.0 fF, 0.196 ns, within 31.9 um | 25.5 fF, 0.177 ns, within 31.9 um |
| scan shift through every chain | all bits | 8 of 8 chains | 8 of 8 chains |
| setup with the fill drawn as grounded metal (upper bound) | >= 0 | +0.042 ns | +0.043 ns |
| strict antenna deck | ratio <= 220 | pass, 2 gates marked (200.7), none over 220 | pass, worst 200.6 |
| kit's extra DRC rules | clean | clean on the r15 GDS (862 rules, 2 h 36 min on 3 jobs), equal to r16's but for dates | not run on the r13 GDS; clean on release 1.1's |
| cross-kit result words, workload | identical | 484 of 484 identical in value and cycle, at 8.47 and 12.5 ns (r16 chain) | 484 of 484 |
| RESET status after a skewed pixel-side reset release | bit 8 alone | pass, 4 of 4 cases (`make reset-skew`) | bit 9 set as well |

The release 1.5 column is sign-off's release run r16r and the r16 chain's
own checks (runs/r16_closure.rst); the coverage with the extra bench is that
of run r15b, sign-off with `--record` on the same RTL and an equal
database. The release 1.2 column is r13r and the r13 chain.

Open:

- The fourth routed repair round has no extraction after its own cells;
  sign-off's is their only timing.
- The kit's extra DRC rules ran on the r15 GDS, not again on the r16 GDS,
  which equals it but for its dates (`scripts/gds_compare.py`).
- The status answer bound of the interface (section 9) is derived from the
  RTL's stage counts and has not been measured as a bound.
- Sign-off's power check leaves out the SRAM access energy that the
  Liberty gives under the macro's enable conditions (tried again with
  signoff 1.6d in run r15b: still 2.9 to 3.1 uW a macro); the row stays in
  signoff/pending as a `tool:` row, and the configuration adds the count
  from `make activity`.
- The GDS carries the date of its build, so a rebuild's sha256 differs
  from the release's; `python3 scripts/gds_compare.py A.gds B.gds` compares
  two GDS files record by record with the dates set aside.
- Fill in timing is closed as an upper bound only: neither the flow's nor
  sign-off's extraction sees the metal fill, and `make fill-timing` draws
  it as grounded metal.
- The kit's density rules are left to the chip (TM2.c asks TopMetal2, which
  belongs to the chip); the block's fill density per layer is in
  doc/integration.rst, section 9.
- The timing models are optimistic against flat timing when the chip
  applies derates and on the resets; doc/integration.rst, section 10.1,
  gives the margins of release 1.2, which were not measured again for
  later releases.
- The sky130 reference misses 80 MHz at synthesis by 1.036 ns, and its
  layout checks do not apply to a synthesized-only netlist (`tool:` rows).
  Run k04 (`make sky130` and `signoff run signoff/sce_sky130.toml
  --record` with signoff 1.6d, on a fresh clone of `bbb2e01`) ended in
  SIGNOFF OPEN: 11 passed, every open item under a `tool:` row, which still
  stand (extraction stops with RCX-0081 on a die of zero area); its record
  is in runs/signoff.csv.
- Weaknesses kept (doc/design_review.rst, section 3): the 128-cycle minimum
  gap between passes, one OVERRUN or TRUNCATED packet per window over two
  passes, the RESET status bit 9 ambiguity when the resets come close
  together, three lanes not supported, the four-state reset run on the
  netlist only, the FIFO three-stage rule not simulatable, and two surviving
  mutants that no port can show.

Trial scripts and patches outside the flow and CI: runs/e01_slow_drivers.tcl
and runs/e02_unsized_drivers.tcl (timing sessions on the final databases
of runs r07 and r09), runs/e03_recover_power.tcl (on the global route
database of r12, commit `8873fb7`) and runs/a3_flow.patch (applies to the
flow of commit `004481d`).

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
database, runs the cross-kit comparison with its self-test, counts the
workload's SRAM accesses and clock gate openings (`make activity`) with its
self-test, and runs the reset removal skew bench (`make reset-skew`) with
its self-test on the RTL of release 1.2. It takes about 30 minutes.
`make bench-runs` repeats the short-line runs sop_short_eop and
sop_short_sol outside sign-off and CI, and `RTL=FOLDER make bench-runs` on
another copy of the RTL.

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
