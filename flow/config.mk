# =============================================================================
# config.mk    ORFS settings of the sce block
# =============================================================================

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------

export DESIGN_NAME     = sce
export DESIGN_NICKNAME = sce
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(SCE_RTL_FILES)
export SDC_FILE       = constraints/sce.sdc

SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

export NUM_CORES ?= 12

# report_metrics takes minutes a stage at this size; the own reports give the figures
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The SRAM views come from flow.mk, with A_DOUT's max_capacitance corrected
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(WORK_HOME)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(WORK_HOME)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Synthesis maps against the slow corner, where the targets are set
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire estimates with the layer RC fitted to the extraction of run r02
# (runs/c01_correlation.rst), read by every stage that loads the design. At
# global route the worst endpoint read -0.673 ns with them, +0.469 ns with the
# platform's values, and -1.594 ns extracted.
export LAYER_PARASITICS_FILE = flow/layer_parasitics.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
# The area script mapped the adders as ripple chains of about 0.22 ns a bit;
# on the same RTL the speed script placed at -1.45 ns against -2.90 (run p03)
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 8470
export REMOVE_ABC_BUFFERS     = 1

# Booth multipliers: 3,000 fewer cells in the two lanes (run s02)
export SYNTH_ARGS             = -booth

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Die and core, fixed at the RTL freeze. flow/core_size.tcl derives them
# from the scan- and tie-inserted cell area and the SRAMs at 52% and 4.5:1
# (make core-size prints the boxes of the present netlist).
export DIE_AREA  = 0 0 5367.84 1202.04
export CORE_AREA = 7.68 7.56 5360.16 1194.48

export SCE_UTILIZATION = 0.52
export SCE_ASPECT      = 4.5
export SCE_MARGIN_X    = 7.68
export SCE_MARGIN_Y    = 7.56
export SCE_MACRO_GAP   = 400
export SCE_PAIR_SPACE  = 30
export SCE_MACRO_HALO  = 20
export SCE_PIN_FILE    = flow/sce.pins

export MAKE_TRACKS         = flow/tracks.tcl
export POST_FLOORPLAN_TCL  = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export PDN_TCL             = flow/pdn.tcl
# Buffers and diodes at the SRAM pins, fixed before any logic is placed, so
# that every repair sees them and legalization never moves them
export POST_PDN_TCL        = flow/sram_pins.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Logic packed to 0.60 instead of spread over the whole core: on the same
# netlist the placed slack before repair went from -4.885 to -0.938 ns and
# the wire length fell by a tenth, at equal routing congestion (run p06)
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = flow/place.tcl

# -----------------------------------------------------------------------------
# Clock trees and repair
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60

# Repeater spacing for a tree estimated on Metal4 and Metal5 (clock.tcl). At
# 100 um, clk_pix had 19 to 20 levels and 7.8 ns of mean insertion at slow,
# at 400 um 3.4 ns (placement estimates).
export CTS_BUF_DISTANCE     = 400

# The builder's own choice was sg13g2_buf_16 at every level with 1,457 dummy
# loads, and the tree took 27.45 of release 1.1's 47.57 mW (runs/w01_power.rst).
# Leaves of buf_4, no dummy loads, and the sizing in clock_sizing.tcl took the
# tree's estimate at the clock tree stage from 25.9 to 15.5 mW (trial t06).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
                  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
                  -dont_use_dummy_load

export PRE_CTS_TCL  = flow/clock.tcl
export POST_CTS_TCL = flow/clock_repair.tcl

# A buf_16 trunk repeater takes about 0.17 ns for 900 um of Metal5 at slow
export SCE_TRUNK_SPACING         = 900
export SCE_GATE_CLUSTER_DIAMETER = 150
export SCE_SRAM_CLOCK_LEAD       = 0.5
export SCE_CLOCK_REACH           = 700

# Slew at the slow corner and growth of a stage that the buffer sizing allows
export SCE_CLOCK_SLEW_TARGET = 0.15
export SCE_CLOCK_DELAY_BOUND = 0.015

# Port budgets follow the tree, so repair waits for POST_CTS_TCL, which reads
# this file again (SDC_FILE is unset by then)
export SKIP_CTS_REPAIR_TIMING = 1
export SCE_FLOW_SDC           = constraints/sce.sdc
export HOLD_SLACK_MARGIN      = 0.05
# Headroom under the slew and capacitance limits in every repair before
# routing, for the diodes and detours that detailed routing adds
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20
export SETUP_SLACK_MARGIN     = 0.0
# Total negative slack is repaired on the worst 5% of endpoints only
export TNS_END_PERCENT        = 5
export SCE_SETUP_REPAIR_PASSES = 500

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Layer capacity is set just before global routing, so placement keeps the
# floorplan's settings
export PRE_GLOBAL_ROUTE_TCL  = flow/route.tcl

# The stock repair runs without a ratio margin, so antenna.tcl takes its place
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = flow/antenna.tcl

# Share of the paths with slack whose cells recover_power.tcl may make
# smaller after the global route repair (antenna.tcl sources it). The flow's
# RECOVER_POWER step stays off, since it stops on two corners.
export SCE_RECOVER_POWER = 100

# -----------------------------------------------------------------------------
# Fill and GDS
# -----------------------------------------------------------------------------

# Plain fill cells only, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The platform's density fill also draws on TopMetal2, which belongs to the chip
export USE_FILL = 0
