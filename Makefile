# ============================================================================
# Makefile    SCE build, test and sign-off targets
# ============================================================================

SIGNOFF   ?= signoff
CONFIG    := signoff/sce.toml
PYTHON    ?= python3

.PHONY: all ci bench-runs cases cases-check bench function sweep-trace sweep-trace-selftest lock activity activity-selftest register-enables register-enables-selftest early xcheck picture unit-picture correlation signoff release clean

all: place

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Every sweep of the short_windows run against the model, and its self-test
sweep-trace:
	bash scripts/sweep_trace.sh

sweep-trace-selftest:
	bash scripts/sweep_trace.sh selftest


lock:
	$(SIGNOFF) lock

# Named testbench runs outside sign-off and CI, the short-line runs by default
bench-runs:
	bash scripts/bench_runs.sh

# SRAM accesses and clock gate openings in the workload run, and the self-test
activity:
	bash scripts/activity_count.sh

activity-selftest:
	bash scripts/activity_count.sh selftest

# The ungated registers of the power census, their change rates and the
# enables that could gate them in the workload run, and the self-test
register-enables:
	bash scripts/register_enables.sh

register-enables-selftest:
	bash scripts/register_enables.sh selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/views.mk
include flow/fill_timing.mk
include flow/sky130.mk
include tests/reset_skew/reset_skew.mk

# Four-state reset run on the synthesized netlist, and its self-test
xcheck: synth
	bash scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v
	bash scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v selftest

# Layout picture of a database (placed by default) for runs/
PICTURE_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
PICTURE_PNG ?= runs/layout.png
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture/layout.def openroad -exit -no_splash scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/layout.def $(PICTURE_PNG) 1200

# Cells colored by unit, on the final database by default
UNITS_ODB   ?= $(FLOW_RESULTS)/6_final.odb
UNITS_PNG   ?= runs/units.png
UNITS_TITLE ?= sce, final database, cells by unit
unit-picture:
	mkdir -p build/picture
	PICTURE_ODB=$(UNITS_ODB) PICTURE_CELLS=build/picture/cells.tsv openroad -exit -no_splash scripts/unit_picture.tcl
	$(PYTHON_EXE) scripts/unit_picture.py build/picture/cells.tsv $(UNITS_PNG) 2000 "$(UNITS_TITLE)"

# Estimated against extracted parasitics, and the fitted wire RC
correlation: $(FLOW_SRAM_LIB)
	FLOW_WORK=$(FLOW_WORK) CORR_THREADS=2 scripts/correlation.sh $(FLOW_RESULTS) build/corr flow/layer_rc.tcl

# Constraints and taps of the placed database, judged before routing
early: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Build to GDS, own layout checks and the full sign-off run, recorded in
# runs/signoff.csv; the release applies the release bars instead
signoff:
	bash scripts/signoff.sh

release:
	SIGNOFF_ARGS=--release bash scripts/signoff.sh

clean:
	rm -rf build/orfs build/signoff build/ci
