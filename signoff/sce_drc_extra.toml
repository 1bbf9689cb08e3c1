# =============================================================================
# sce_drc_extra.toml    The kit's extra DRC rules on the sce GDS
# =============================================================================

# signoff/sce.toml leaves the extra rules out of the sign-off chain (see its
# [decks]). This configuration runs them once on a routed GDS, outside the
# chain, with the same files and macro as sce.toml:
#
#     signoff run signoff/sce_drc_extra.toml --only drc --out build/signoff/sce_drc_extra
#
# Only its drc check is meant to be run.

include = "signoff/sce.limits.toml"
name    = "sce-drc-extra"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/sce/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/sce/base/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/sce/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The density rules stay with the chip, as in sce.toml; the extra rules run
[decks]
density = false
