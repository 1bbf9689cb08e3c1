# =============================================================================
# sce_shift.sdc    Scan shift mode constraints of sce
# =============================================================================

# Shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free, so that its network (the scan flops' SE pins and the
# clock gates' test enables) is timed at the shift rate, and so are the
# capture paths, as a stuck-at test runs them

set sce_mode shift
source constraints/sce.sdc
