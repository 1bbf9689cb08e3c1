# =============================================================================
# flow.mk    Physical flow targets of sce
# =============================================================================

FLOW_WORK    ?= build/orfs
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/sce/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/sce/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/sce/base
# Results repeat exactly only at a fixed thread count, so every stage runs
# with the same one. The chain runs alone on the 15 cores of the machine.
FLOW_THREADS       ?= 12
FLOW_ROUTE_THREADS ?= $(FLOW_THREADS)

ifndef SCE_RTL_FILES
SCE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

FLOW_SDC = constraints/sce.sdc constraints/sce_func.sdc constraints/sce_shift.sdc

ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) SCE_RTL_FILES="$(SCE_RTL_FILES)"
ORFS       = $(ORFS_BASE) NUM_CORES=$(FLOW_THREADS)
ORFS_ROUTE = $(ORFS_BASE) NUM_CORES=$(FLOW_ROUTE_THREADS)

.PHONY: synth floorplan core-size place scan detail-place cts route eco final ci-flow ci-flow-selftest check-floorplan check-floorplan-selftest
.PHONY: check-tm2 check-tm2-selftest power-census clock-report clock-report-selftest scan-shift scan-shift-selftest antenna-strict antenna-strict-selftest
.PHONY: sram-check sram-check-selftest

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(FLOW_WORK)/synth_cells.txt

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which is
# 64 fF written in farads and stops the resizer (RSZ-0169). The flow reads
# copies with 0.064 pF, the end of the views' own load tables.
FLOW_SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_SRAM_LIB = $(FLOW_WORK)/lib/$(FLOW_SRAM)_slow_1p08V_125C.lib \
                $(FLOW_WORK)/lib/$(FLOW_SRAM)_fast_1p32V_m55C.lib

$(FLOW_WORK)/lib/$(FLOW_SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(FLOW_SRAM)_%.lib
	mkdir -p $(@D)
	grep -q 'max_capacitance *: "6.4e-14"' $<
	sed 's/max_capacitance *: "6.4e-14"/max_capacitance : 0.064/' $< > $@

# Changes to the synthesis settings in config.mk are not tracked, so that the
# later stages can be tuned without synthesizing again: run make clean after them
$(FLOW_RESULTS)/1_synth.odb: $(SCE_RTL_FILES) $(FLOW_SRAM_LIB) constraints/sce.sdc
	test -n "$(SCE_RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(ORFS) synth

$(FLOW_WORK)/synth_cells.txt: $(FLOW_RESULTS)/1_synth.odb flow/cell_count.py
	python3 flow/cell_count.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_REPORTS)/synth_stat.txt > $@
	cat $@

# -----------------------------------------------------------------------------
# Floorplan with core size, SRAMs, pins, scan flops and power grid
# -----------------------------------------------------------------------------

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

FLOW_FLOORPLAN_FILES = flow/core_size.tcl flow/floorplan.tcl flow/sce.pins flow/scan.tcl flow/tie_share.tcl \
                       flow/pdn.tcl flow/sram_pins.tcl flow/tracks.tcl flow/config.mk flow/layer_parasitics.tcl flow/layer_rc.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_FILES)
	$(ORFS) do-floorplan

# Boxes that the present netlist would give, beside the fixed ones
core-size: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=flow/core_size.tcl RUN_LOG_NAME_STEM=2_0_core_size
	cat $(FLOW_WORK)/sce_core.mk
	grep -E '^export (DIE|CORE)_AREA' flow/config.mk

# -----------------------------------------------------------------------------
# Global placement and its timing report
# -----------------------------------------------------------------------------

place: $(FLOW_REPORTS)/3_3_place_gp_timing.rpt

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/place.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_REPORTS)/3_3_place_gp_timing.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb flow/place_report.tcl $(FLOW_SDC)
	$(ORFS) run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report

# -----------------------------------------------------------------------------
# Scan chains and detailed placement
# -----------------------------------------------------------------------------

scan: $(FLOW_RESULTS)/3_3_place_scan.odb

detail-place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_3_place_scan.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/scan_stitch.tcl
	$(ORFS) run RUN_SCRIPT=flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_place_scan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_scan.odb flow/resize.tcl
	$(ORFS) run RUN_SCRIPT=flow/resize.tcl RUN_LOG_NAME_STEM=3_4_place_resized
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# -----------------------------------------------------------------------------
# Clock trees and timing repair
# -----------------------------------------------------------------------------

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock.tcl flow/clock_fanout.tcl flow/clock_sizing.tcl flow/sram_clock.tcl \
                            flow/clock_balance.tcl flow/clock_far.tcl flow/scan_enable.tcl flow/sram_hold.tcl \
                            flow/clock_repair.tcl flow/clock_slew.tcl $(FLOW_SDC)
	$(ORFS) do-4_1_cts do-4_cts

# -----------------------------------------------------------------------------
# Routing, fill and GDS
# -----------------------------------------------------------------------------

route: $(FLOW_RESULTS)/5_2_route.odb

eco: $(FLOW_RESULTS)/5_4_eco.odb

final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/route.tcl flow/antenna.tcl flow/sram_hold.tcl flow/recover_power.tcl
	$(ORFS_ROUTE) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) do-5_2_route

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on the extracted routed database, in rounds that route only the
# touched nets again. Each round reads parasitics extracted in a session of
# its own. The repair also times the typical corner, where sign-off checks
# hold, capacitance and clock-pin slew. The flow SDC times scan_en at the
# shift rate, as the shift mode does, so the rounds work on the sign-off
# modes' paths. Every repair before routing leaves 20% under the slew and
# capacitance limits, and the routed repair keeps 20% as well, which covers
# the gap between its estimate of the buffers it adds and their extraction.
# Each round's changes are timed only by the next round's extraction. Run
# r08 ended its second round with an estimate of +0.073 ns, and sign-off found
# -0.066 ns on one endpoint (gen_lane[0] sin_x_part[64], an a22oi_1 without a
# larger size driving 56 fF at 0.75 ns of slew into a buf_8 made larger by
# round 2). A third round therefore repairs what the extraction of the second
# round's wires shows, without the slow-driver sizing, so that the last
# changes are the repair's own few; it says in its log when it finds nothing
# to do. The first two rounds also put a buffer beside slow drivers that
# have no larger size (flow/eco.tcl, buffer_slow_drivers), the a22oi_1 of
# that path among them; the third round does not.
#
# The third round's changes are timed only by its estimate, and the hold
# repair's estimate can pass an endpoint that it never changed: in run r14 the
# third round extracted -0.005 ns at gen_bank[3] A_DIN[62], put its three
# hold buffers on other paths, and ended at +0.031 ns on its estimate;
# sign-off found -0.0046 ns at fast on that endpoint, whose path the round had
# not touched. A fourth round therefore extracts the third round's wires and
# puts a delay cell in front of each endpoint that the extraction shows
# within SCE_ECO_HOLD_LIMIT of a hold miss (in front of the pin cell for an
# SRAM pin), where the endpoint's setup slack allows it; it repairs nothing
# else, and says in its log when it finds nothing to do.
FLOW_SRAM_TYP    = $(FLOW_WORK)/lib/$(FLOW_SRAM)_typ_1p20V_25C.lib
FLOW_ECO_CORNERS = CORNERS="slow typ fast" \
                   TYP_LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(FLOW_SRAM_TYP)"
FLOW_ECO_FILES   = flow/eco.tcl flow/eco_extract.tcl flow/eco_names.tcl flow/spef_scale.py flow/route.tcl flow/sram_hold.tcl

FLOW_ECO_HOLD_LIMIT = 0.02

# eco_round INPUT ROUND OUTPUT SLOW_DRIVERS HOLD_CELLS
define eco_round
	$(ORFS_ROUTE) SCE_ECO_INPUT=$(1) SCE_ECO_SPEF=5_4_eco_$(2) \
	    run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_extract
	$(ORFS_ROUTE) $(FLOW_ECO_CORNERS) SCE_ECO_INPUT=$(1) SCE_ECO_SPEF=5_4_eco_$(2) SCE_ECO_ROUND=$(2) \
	    SCE_ECO_SLOW_DRIVERS=$(4) SCE_ECO_HOLD_CELLS=$(5) SCE_ECO_HOLD_LIMIT=$(FLOW_ECO_HOLD_LIMIT) \
	    SCE_ECO_OUTPUT=$(3) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)
endef

$(FLOW_RESULTS)/5_4_eco_1.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_SRAM_TYP) $(FLOW_ECO_FILES)
	$(call eco_round,5_route.odb,1,5_4_eco_1.odb,1,0)

$(FLOW_RESULTS)/5_4_eco_2.odb: $(FLOW_RESULTS)/5_4_eco_1.odb
	$(call eco_round,5_4_eco_1.odb,2,5_4_eco_2.odb,1,0)

$(FLOW_RESULTS)/5_4_eco_3.odb: $(FLOW_RESULTS)/5_4_eco_2.odb
	$(call eco_round,5_4_eco_2.odb,3,5_4_eco_3.odb,0,0)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_4_eco_3.odb
	$(call eco_round,5_4_eco_3.odb,4,5_4_eco.odb,0,1)

# Metal fill from Metal1 to TopMetal1, since TopMetal2 belongs to the chip.
# The platform's 5 x 2 um shapes left Metal2 at 22% and Metal3 at 25% of the
# block (limit 35%) and 34 of 39 Metal2 windows under 25% on run r03. With
# 2 x 1 and 1 x 1 shapes, 0.5 um between fills and 0.45 to 0.5 um to the
# wires of Metal2 and Metal3, every metal passed at 36 to 42%. The kit's
# filler rules allow 1 um shapes at 0.42 um. The step also fixes net names.
FLOW_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FLOW_FILL_ARGS   = --shapes 5x2,2x1,1x1 --fill-space 0.5 --wire-space Metal2=0.45,Metal3=0.5
FLOW_FILL_CONFIG = $(FLOW_WORK)/fill/fill.json

$(FLOW_FILL_CONFIG): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json scripts/fill_config.py flow/flow.mk
	mkdir -p $(@D)
	python3 scripts/fill_config.py $< $@ $(FLOW_FILL_LAYERS) $(FLOW_FILL_ARGS)

# The fill keepout times the slow extraction of the last repair round, which
# is that of the final wires when the round found nothing to do. Fill is
# cleared within 1.5 um of the wires of nets on paths within 0.6 ns of
# failing, on the wire's layer, and on the layers above and below for nets on
# paths within 0.5 ns. On the r06b database, with 0.6 and 0.35 ns, setup with
# grounded fill was +0.003 ns (+0.058 ns without fill), and a path at +0.395
# ns without fill, whose nets kept the fill above and below, lost 0.35 ns
# (gen_lane[0] sum_suu[42]). Further reasons are in flow/fill_keepout.tcl.
FLOW_KEEPOUT = SCE_KEEPOUT_MARGIN=0.6 SCE_KEEPOUT_SPACE=1.5 SCE_KEEPOUT_ADJACENT=1 SCE_KEEPOUT_ADJACENT_MARGIN=0.5
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_FILL_CONFIG) flow/fill.tcl flow/fill_keepout.tcl flow/eco_names.tcl
	$(ORFS_ROUTE) SCE_FILL_CONFIG=$(abspath $(FLOW_FILL_CONFIG)) SCE_KEEPOUT_SPEF=$(abspath $(FLOW_RESULTS)/5_4_eco_4_slow.spef) \
	    $(FLOW_KEEPOUT) run RUN_SCRIPT=flow/fill.tcl RUN_LOG_NAME_STEM=6_1_fill

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS_ROUTE) do-6_final.sdc do-6_report

# Activ fill goes into the GDS alone, outside every cell
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb scripts/fill_activ.py
	$(ORFS_ROUTE) do-gds
	$(PYTHON_EXE) scripts/fill_activ.py $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds --top sce

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

FLOW_CHECK_ENV = FLOW_WORK=$(FLOW_WORK) FLOORPLAN_START=$(FLOW_RESULTS)/2_floorplan.odb

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_CHECK_ENV) scripts/check_floorplan.sh $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_CHECK_ENV) scripts/check_floorplan.sh --selftest $(FLOW_RESULTS)/3_3_place_gp.odb

ci-flow: place check-floorplan
	for sdc in $(FLOW_SDC); do FLOW_WORK=$(FLOW_WORK) FLOW_THREADS=$(FLOW_THREADS) flow/ci_sdc.sh $$sdc || exit 1; done
	@echo "CI FLOW PASSED"

# Each bad SDC under tests/cases must fail the checks with its expected message
ci-flow-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	for sdc in tests/cases/ci_*.sdc; do \
	    expect=$$(sed -n 's/^# expect: *//p' $$sdc); \
	    if FLOW_WORK=$(FLOW_WORK) FLOW_THREADS=$(FLOW_THREADS) flow/ci_sdc.sh $$sdc > $(FLOW_WORK)/$$(basename $$sdc .sdc).log 2>&1; then \
	        echo "FAIL  $$sdc passes the checks"; exit 1; \
	    fi; \
	    grep -q "^FAIL  $$expect " $(FLOW_WORK)/$$(basename $$sdc .sdc).log || { echo "FAIL  $$sdc fails, but not on $$expect"; exit 1; }; \
	    echo "PASS  $$sdc fails on $$expect"; \
	done
	@echo "SELFTEST PASSED"

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------

FLOW_CHECKS = $(FLOW_WORK)/checks
FLOW_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# SRAM pins on the final database, extracted in a session of their own:
# A_DOUT loads within 55 fF and input slews within 0.45 ns at slow, one cell
# on each A_DOUT, and every input's driver and diode within 60 um of its pin
FLOW_SRAM_CHECK = $(ORFS_ROUTE) $(FLOW_ECO_CORNERS) SCE_ECO_INPUT=6_final.odb SCE_ECO_SPEF=6_final_sram \
                  run RUN_SCRIPT=flow/sram_check.tcl

$(FLOW_RESULTS)/6_final_sram_slow.spef: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_ROUTE) SCE_ECO_INPUT=6_final.odb SCE_ECO_SPEF=6_final_sram \
	    run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_sram_extract

sram-check: $(FLOW_RESULTS)/6_final_sram_slow.spef
	$(FLOW_SRAM_CHECK) RUN_LOG_NAME_STEM=6_sram_check

sram-check-selftest: $(FLOW_RESULTS)/6_final_sram_slow.spef
	if $(FLOW_SRAM_CHECK) SCE_SRAM_CHECK_MOVE=1 RUN_LOG_NAME_STEM=6_sram_check_selftest; then \
	    echo "FAIL  the moved driver passes the SRAM check"; exit 1; fi
	grep -q "^FAIL  input driver" $(FLOW_LOGS)/6_sram_check_selftest.log
	@echo "SELFTEST PASSED"

check-tm2: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/check_tm2.py $(FLOW_RESULTS)/6_final.gds --top sce

# Each small layout must fail on its own rule, and the clean one must pass
check-tm2-selftest:
	$(PYTHON_EXE) scripts/check_tm2_cases.py $(FLOW_CHECKS)/tm2_cases
	for gds in $(FLOW_CHECKS)/tm2_cases/*.gds; do \
	    expect=$$(cat $${gds%.gds}.expect); \
	    $(PYTHON_EXE) scripts/check_tm2.py $$gds > $${gds%.gds}.log; status=$$?; \
	    if [ "$$expect" = PASS ]; then \
	        [ $$status -eq 0 ] || { echo "FAIL  $$gds fails"; exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q "^FAIL  $$expect " $${gds%.gds}.log || { echo "FAIL  $$gds does not fail on $$expect"; exit 1; }; \
	    fi; \
	    echo "PASS  $$gds: $$expect"; \
	done
	@echo "SELFTEST PASSED"

# Power by group, the clock network by level and the buffers by origin, from
# the sign-off run's power report and the workload's activity (make activity)
power-census: $(FLOW_RESULTS)/6_final_sram_slow.spef
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_WORK=$(FLOW_WORK) bash scripts/power_census.sh

clock-report: $(FLOW_RESULTS)/6_final.odb
	FLOW_WORK=$(FLOW_WORK) scripts/clock_report.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS) \
	    $(FLOW_REPORTS)/clock_report.txt constraints/sce_func.sdc constraints/sce_shift.sdc

# A clock pin slew limit below any tree and a hold uncertainty above any
# margin must each fail the report
clock-report-selftest: $(FLOW_RESULTS)/6_final.odb
	for case in clock_slew clock_hold; do \
	    if FLOW_WORK=$(FLOW_WORK) scripts/clock_report.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS) \
	        $(FLOW_CHECKS)/$$case/clock_report.txt tests/cases/$$case.sdc > $(FLOW_CHECKS)/$$case.log 2>&1; then \
	        echo "FAIL  tests/cases/$$case.sdc passes"; exit 1; \
	    fi; \
	    expect=$$(sed -n 's/^# expect: *//p' tests/cases/$$case.sdc); \
	    grep -q "^FAIL  $$expect" $(FLOW_CHECKS)/$$case/clock_report.txt || { echo "FAIL  tests/cases/$$case.sdc fails, but not on $$expect"; exit 1; }; \
	    echo "PASS  tests/cases/$$case.sdc fails on $$expect"; \
	done
	@echo "SELFTEST PASSED"

SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py $(FLOW_RESULTS)/6_final.v $(FLOW_REPORTS)/3_3_scan_chains.txt \
             --liberty $(FLOW_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
             --sram-liberty $(FLOW_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib --threads $(FLOW_THREADS)

scan-shift: $(FLOW_RESULTS)/6_final.odb
	$(SCAN_SHIFT) --work $(FLOW_CHECKS)/scan_shift

# One scan data pin tied low must break its chain
scan-shift-selftest: $(FLOW_RESULTS)/6_final.odb
	if $(SCAN_SHIFT) --work $(FLOW_CHECKS)/scan_shift_broken --break-link 9000 > $(FLOW_CHECKS)/scan_shift_broken.log 2>&1; then \
	    echo "FAIL  a broken chain passes"; exit 1; \
	fi
	grep -q "^FAIL  chain " $(FLOW_CHECKS)/scan_shift_broken.log || { echo "FAIL  the broken netlist fails, but on no chain"; exit 1; }
	grep "^FAIL  chain " $(FLOW_CHECKS)/scan_shift_broken.log
	@echo "SELFTEST PASSED"

# The kit's antenna deck counts a driver that only a higher metal joins, so
# it passes nets into the SRAMs that break the rule. The stricter copy is
# written at run time and takes no credit for such a driver; a ratio of up to
# 220 against the limit of 200 is accepted.
FLOW_ANTENNA      = $(FLOW_CHECKS)/antenna_strict
FLOW_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(FLOW_ANTENNA_DECK)'|" $(FLOW_ANTENNA_DECK)/antenna.drc > $(FLOW_ANTENNA)/strict.drc
	klayout -b -r $(FLOW_ANTENNA)/strict.drc -rd input=$(abspath $(FLOW_RESULTS))/6_final.gds -rd topcell=sce \
	    -rd report=$(abspath $(FLOW_ANTENNA))/antenna.lyrdb -rd threads=$(FLOW_THREADS) > $(FLOW_ANTENNA)/strict.log 2>&1
	$(PYTHON_EXE) scripts/antenna_report.py $(FLOW_ANTENNA)/antenna.lyrdb 220

# The strict deck's report of run r02 holds a gate at a ratio of 246, which
# must fail; a report without an items section must fail too
antenna-strict-selftest:
	mkdir -p $(FLOW_CHECKS)
	if $(PYTHON_EXE) scripts/antenna_report.py tests/cases/antenna_r02.lyrdb 220 > $(FLOW_CHECKS)/antenna_r02.log; then \
	    echo "FAIL  the r02 report passes"; exit 1; fi
	grep -q "^FAIL  antenna .* 2 over" $(FLOW_CHECKS)/antenna_r02.log
	echo '<report-database></report-database>' > $(FLOW_CHECKS)/antenna_empty.lyrdb
	if $(PYTHON_EXE) scripts/antenna_report.py $(FLOW_CHECKS)/antenna_empty.lyrdb 220; then \
	    echo "FAIL  an empty report passes"; exit 1; fi
	@echo "SELFTEST PASSED"
