# ============================================================================
# config.mk : ORFS settings for the hardened tile msched_tile
# ============================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = msched_tile
export DESIGN_NICKNAME = msched_tile
export PLATFORM        = asap7
export NUM_CORES       = 6

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE        = $(CONSTRAINTS_DIR)/msched_tile.flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin. The platform assigns this list, so override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

export LAYER_PARASITICS_FILE = $(COMMON_DIR)/asap7_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/map_wrappers.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

export POST_SYNTH_TCL = $(COMMON_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Aspect ratio is height over width. The margin is four rows.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN       = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pin_groups.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Timing repair runs in POST_CTS_TCL once the SDC has been read again on the
# built tree, because the port budgets follow the mean clock arrival.
export TILE_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts.tcl
# The clock buffers are SLVT. The tree's first level drives the 28 clock gates,
# which the placer puts along the north edge; where it spreads them over the
# whole width, that level is one buffer deeper and every gated branch follows.
# With LVT buffers the placement of the register-crossing mend gave a mean
# register arrival of 273.1 ps at SS after the tree (release 1.0's inputs:
# 243.7 ps), and the routed tile 270.9 ps, which put the top's shift clocks
# over their insertion limit (run 028 record). SLVT buffers on the same
# placement gave 239.0 ps after the tree (run 029 record).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -apply_ndr none -root_buf BUFx12_ASAP7_75t_SL \
                                -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 40

export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 5
