# =============================================================================
# fill_timing.mk    Setup timing with grounded metal fill
# =============================================================================

.PHONY: fill-timing fill-timing-judge fill-timing-selftest

# The flow's extraction skips the fill, and so does sign-off's. fill-timing
# extracts the final layout twice, with every fill shape drawn as grounded
# metal and without fill, and times both at slow in functional mode. The
# difference is the fill's coupling at its upper bound.
FILL_TIMING_THREADS = 4
FILL_TIMING_ORFS    = $(ORFS_BASE) NUM_CORES=$(FILL_TIMING_THREADS) RUN_SCRIPT=flow/fill_timing.tcl
FILL_TIMING_SPEF    = $(FLOW_RESULTS)/6_final_nofill_slow.spef $(FLOW_RESULTS)/6_final_fill_slow.spef
FILL_TIMING_LOG     = $(FLOW_LOGS)/6_fill_timing.log

$(FILL_TIMING_SPEF): $(FLOW_RESULTS)/6_final_%_slow.spef: $(FLOW_RESULTS)/6_final.odb flow/fill_timing.tcl flow/spef_scale.py
	$(FILL_TIMING_ORFS) SCE_FILL_TIMING_STEP=extract SCE_FILL_TIMING_FILL=$* run RUN_LOG_NAME_STEM=6_fill_timing_extract_$*

# One extraction at a time, to keep to the thread count
$(FLOW_RESULTS)/6_final_fill_slow.spef: | $(FLOW_RESULTS)/6_final_nofill_slow.spef

# The log must hold both setup lines and ten endpoints, and the check fails
# when setup with grounded fill is negative
fill-timing: $(FILL_TIMING_SPEF) $(FLOW_SRAM_LIB) constraints/sce_func.sdc constraints/sce.sdc
	$(FILL_TIMING_ORFS) SCE_FILL_TIMING_STEP=time run RUN_LOG_NAME_STEM=6_fill_timing
	$(MAKE) --no-print-directory fill-timing-judge

fill-timing-judge:
	test $$(grep -c '^FILL_TIMING setup ' $(FILL_TIMING_LOG)) -eq 2
	test $$(grep -c '^FILL_TIMING end ' $(FILL_TIMING_LOG)) -eq 10
	awk '/^FILL_TIMING setup +fill / { found = 1; wns = $$5 } \
	     END { if (!found) { print "fill-timing: no setup line with fill"; exit 1 } \
	           printf "fill-timing: setup WNS with grounded fill %s ns\n", wns; exit !(wns + 0 >= 0) }' $(FILL_TIMING_LOG)

# The judge is seen to fail on the r06 log (-0.2726 ns with grounded fill) and
# to pass on the same lines with that figure made positive
FILL_TIMING_SELF = build/fill_timing_selftest
fill-timing-selftest:
	mkdir -p $(FILL_TIMING_SELF)
	if $(MAKE) --no-print-directory -s fill-timing-judge FILL_TIMING_LOG=tests/cases/fill_timing_r06.log; then \
	    echo "fill-timing-selftest: the judge passed the r06 log"; exit 1; fi
	sed 's/^FILL_TIMING setup  fill    wns  -0.2726/FILL_TIMING setup  fill    wns   0.0100/' \
	    tests/cases/fill_timing_r06.log > $(FILL_TIMING_SELF)/positive.log
	$(MAKE) --no-print-directory -s fill-timing-judge FILL_TIMING_LOG=$(FILL_TIMING_SELF)/positive.log
	@echo "fill-timing-selftest: PASS"
