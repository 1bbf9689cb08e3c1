# ============================================================================
# reset_skew.mk    RESET status check after skewed reset removal
# ============================================================================

.PHONY: reset-skew reset-skew-selftest

# Present RTL, and release 1.2's sce_reset.sv and sce_packer.sv as bad input
reset-skew:
	bash scripts/reset_skew.sh rtl

reset-skew-selftest:
	bash scripts/reset_skew.sh rtl selftest
