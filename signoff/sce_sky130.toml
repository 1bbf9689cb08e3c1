# =============================================================================
# sce_sky130.toml    SCE sign-off configuration, sky130 reference
# =============================================================================

include  = "signoff/sce_sky130.limits.toml"
design   = "designs/sce_sky130.json"
patience = 4

# The reference is synthesized only (make sky130). The database is the flow's
# linked synthesized netlist, so the function and logic checks have both
# netlists, and the layout, deck and timing groups have no layout to read.
[files]
synth = "build/sky130/results/sky130hd/sce/base/1_2_yosys.v"
odb   = "build/sky130/results/sky130hd/sce/base/1_synth.odb"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sky130/sce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sky130/sce_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The IHP flow stitches the chains after placement. The reference stops at
# synthesis, so its scan ports stay as the RTL has them.
[[allow]]
what   = "unread_input"
names  = ["scan_in"]
reason = "no scan chains are stitched in a synthesis-only reference"

[[allow]]
what   = "constant_output"
names  = ["scan_out"]
reason = "the RTL ties scan_out low until the chains are stitched after placement"

# -----------------------------------------------------------------------------
# Clock-domain crossings, as on IHP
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
