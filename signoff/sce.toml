# =============================================================================
# sce.toml    SCE sign-off configuration, IHP SG13G2
# =============================================================================

include = "signoff/sce.limits.toml"
design  = "design.json"
patience = 4

# Database stage that the layout and logic checks read; an earlier stage
# (-D stage=3_3_place_gp) serves the logic checks before routing
[vars]
stage = "6_final"

[files]
synth = "build/orfs/results/ihp-sg13g2/sce/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/sce/base/$stage.odb"
gds   = "build/orfs/results/ihp-sg13g2/sce/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Sign-off's power gives each macro about 3.2 uW on the workload, while the
# run's 18,222 reads and 5,194 writes at the Liberty's A_CLK energies give
# the eight 0.603 mW (make activity, runs/w01_power.rst). Their mean is
# added to each macro.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.0754

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, 64 fF written in farads, which no load meets; the SDC holds the pins to 64 fF, the end of the views' load tables"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode. In functional mode
# they keep 40% of their clock's period, as in shift mode, so that every port
# stays timed there too.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.388]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.388]

# scan_en switches between shift and capture at the shift rate. Shift mode
# leaves it free and gives it the scan ports' 16 ns budget; functional mode
# holds it low.
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------

# The bench of design.json holds the twelve runs that sign-off allows. The
# runs on passes closed by the next pass's pix_sop or holding a short line
# use the same testbench with their own case files (test plan, section
# 5.1). Sign-off's bench check leaves an extra bench out; coverage and
# mutants run it.
[[extra_bench]]
top       = "sce_tb"
files     = ["tb/sce_tb_scene.sv", "tb/sce_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=sop_close", "+test=sop_short", "+test=sop_short_eop", "+test=sop_short_sol", "+test=sop_edit"]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_link.u_in_fifo.rd_gray", "u_link.u_in_fifo.rd_ptr[4]", "u_link.u_in_fifo.wr_gray", "u_link.u_in_fifo.wr_ptr[4]", "u_link.u_out_fifo.rd_gray", "u_link.u_out_fifo.wr_gray", "u_link.u_out_fifo.wr_ptr[5]"]
reason = "Gray pointers of the two link FIFOs, three stages each; the top pointer bit equals the Gray code's top bit"

[[crossing]]
scheme = "qualified"
from   = ["u_link.u_in_fifo.gen_entry[*].word", "u_link.u_out_fifo.gen_entry[*].word"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_pix_n"]
to     = ["u_reset.u_pix_seen_host.stage"]
reason = "the pixel-side reset level is brought into clk_host as a synchronous clear"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_host_n"]
to     = ["u_reset.u_host_seen_pix.stage"]
reason = "the host-side reset level is brought into clk_pix as a synchronous clear"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_pix_n"]
to     = ["u_reset.u_pix_release.q", "u_reset.u_pix_release.stage"]
reason = "pixel-side reset: asserted at once, released through two clk_pix stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_host_n"]
to     = ["u_reset.u_host_release.q", "u_reset.u_host_release.stage"]
reason = "host-side reset: asserted at once, released through two clk_host stages"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_host_n", "rst_pix_n"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make views builds them from the final database, make views-update copies
# them into views/
[[rebuilt]]
committed = "views/sce.lef"
built     = "build/views/sce.lef"

[[rebuilt]]
committed = "views/sce_*.lib"
built     = "build/views/sce_*.lib"

[[rebuilt]]
committed = "views/sce_*.sdc"
built     = "build/views/sce_*.sdc"

# -----------------------------------------------------------------------------
# Power and area
# -----------------------------------------------------------------------------

# Release 1.2 keeps the function, outline, pins and limits of release 1.1
# and takes 15% off its power and 5% off its cell area. Release 1.1 is 48.18
# mW on the workload at typical with the SRAM accesses above (47.57 mW
# without them) and 2,609,967 um2 of cells. Its tree was 58% of its power
# (runs/w01_power.rst).
[[goal]]
figure = "power_mw"
max    = 40.9

[[goal]]
figure = "cell_area_um2"
max    = 2480000

# -----------------------------------------------------------------------------
# Layout decks
# -----------------------------------------------------------------------------

# The GDS carries metal fill on Metal1 to TopMetal1 and Activ fill. The kit's
# density rules judge a whole chip: they ask 25 to 70% TopMetal2 (TM2.c) over
# the block's extent, and TopMetal2 belongs to the chip, so the block can
# never meet them. They are run on the chip after its TopMetal2 work; the
# fill stage reports the block's fill density on each layer
# (doc/integration.rst, section 9).
#
# The extra rules are left out, as a release of over 10,000 cells leaves them
# out: with them the DRC of run r03s took 2 h 6 min, which with the layout
# build would keep the sign-off chain past its time. They are run once on the
# closure run's GDS outside the chain, and the result is recorded in runs/.
[decks]
density = false
extra_rules = false
