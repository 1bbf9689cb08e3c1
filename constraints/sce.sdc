# =============================================================================
# sce.sdc    Flow constraints of sce, shared by all modes
# =============================================================================

# The mode files set sce_mode and their case analysis, then source this file
if {![info exists sce_mode]} {
    set sce_mode flow
}

if {$sce_mode eq "shift"} {
    set pix_period  40.0
    set host_period 40.0
} else {
    set pix_period  8.47
    set host_period 20.0
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_pix  -period $pix_period  [get_ports clk_pix]
create_clock -name clk_host -period $host_period [get_ports clk_host]

set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.60 [get_clocks clk_host]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_pix clk_host}]

# -----------------------------------------------------------------------------
# Derates, drivers, loads and limits
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout 8 [current_design]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which is 64 fF
# written in farads and met by no load. The pins are held to 64 fF here, the
# end of the views' load tables.
set sram_cells   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# -----------------------------------------------------------------------------
# Pixel interface (clk_pix)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set pix_inputs [get_ports {pix_valid pix_sop pix_sol pix_eop pix_data[*]}]
set pix_clock  [at_mean_arrival clk_pix]

set_input_delay {*}$pix_clock -max 3.4 $pix_inputs
set_input_delay {*}$pix_clock -min 0.0 $pix_inputs

# -----------------------------------------------------------------------------
# Host link (clk_host)
# -----------------------------------------------------------------------------

set host_inputs  [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set host_clock   [at_mean_arrival clk_host]

set_input_delay  {*}$host_clock -max 9.0 $host_inputs
set_input_delay  {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 9.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# -----------------------------------------------------------------------------
# Scan (chains 0 to 6 on clk_pix, chain 7 on clk_host)
# -----------------------------------------------------------------------------

# Scan ports get 40% of the period, which is the 16 ns of the shift budget
set pix_scan_delay  [expr {0.4 * $pix_period}]
set host_scan_delay [expr {0.4 * $host_period}]

set pix_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set host_scan_in  [get_ports {scan_in[7]}]
set host_scan_out [get_ports {scan_out[7]}]
set scan_enable   [get_ports scan_en]

set_input_delay  {*}$pix_clock  -max $pix_scan_delay  $pix_scan_in
set_input_delay  {*}$pix_clock  -min 0.0              $pix_scan_in
set_output_delay {*}$pix_clock  -max $pix_scan_delay  $pix_scan_out
set_output_delay {*}$pix_clock  -min 0.0              $pix_scan_out
set_input_delay  {*}$host_clock -max $host_scan_delay $host_scan_in
set_input_delay  {*}$host_clock -min 0.0              $host_scan_in
set_output_delay {*}$host_clock -max $host_scan_delay $host_scan_out
set_output_delay {*}$host_clock -min 0.0              $host_scan_out

# scan_en switches only in test, between shift and capture, at the shift
# rate: it gets the scan ports' 16 ns of the 40 ns shift period in every mode
# that leaves it free (shift and flow). Functional mode holds it low. It is
# launched against clk_pix alone. Its paths to the clk_host flops of chain 7
# are crossings, bounded below, because a second input delay against
# clk_host would also time it into the clk_pix flops as a clk_host launch.
set scan_shift_period 40.0
set scan_enable_delay [expr {0.4 * $scan_shift_period}]
set_input_delay {*}$pix_clock  -max $scan_enable_delay $scan_enable
set_input_delay {*}$pix_clock  -min 0.0                $scan_enable

# -----------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# -----------------------------------------------------------------------------

# Paths between the clocks end in Gray pointer and reset synchronizers or read
# FIFO words that the synchronized pointers have settled, so they are bounded
# by one clk_pix period instead of being timed as synchronous
set crossing_bound $pix_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_host]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_pix]

# scan_en counts from the mean clk_pix arrival at the registers, so its bound
# keeps the clock latency on both sides, where the clock bound above would
# charge it to the launch alone. In shift mode the bound is the 40 ns shift
# period into the clk_host flops of chain 7, where the clk_pix flops have it
# as their period. The flow times clk_pix at 8.47 ns, so there the bound is
# the shift period into every flop and clock gate: the same requirement as
# in shift mode, where sign-off times these paths at the shift clock without
# any exception. Functional mode holds scan_en low and needs no bound.
if {$sce_mode eq "shift"} {
    set_max_delay $scan_shift_period -from $scan_enable -to [get_clocks clk_host]
} elseif {$sce_mode eq "flow"} {
    set_max_delay $scan_shift_period -from $scan_enable
}

# The synchronizers settle the crossings, so no hold check applies across them
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_pix]

# Resets assert asynchronously and are released through synchronizers, or
# directly in test mode, so they are bounded by one clk_pix period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_pix_n rst_host_n}]

# Asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_pix_n rst_host_n}]
