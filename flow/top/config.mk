# ============================================================================
# config.mk : ORFS settings for msched_top
# ============================================================================

PROJECT_DIR  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/top
export COMMON_DIR   := $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = msched_top
export DESIGN_NICKNAME = msched_top
export PLATFORM        = asap7

export NUM_CORES = 4

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# Placement may start from the placed tile's views. The clock tree, routing
# and GDS take the routed tile (TILE_VIEWS and TILE_GDS on make's command line).
TILE_VIEWS    ?= $(PROJECT_DIR)/build/tile/views
TILE_LEF      ?= $(TILE_VIEWS)/msched_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/msched_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/msched_tile_fast.lib
TILE_GDS      ?= $(PROJECT_DIR)/build/tile_eco/results/asap7/msched_tile/base/6_final.gds

# The flow reads the tile through a copy of its abstract whose M6 obstruction
# is a blockage of the block instead (tile_route_view.py, pre_route.tcl)
TILE_ROUTE_LEF             ?= $(TILE_VIEWS)/msched_tile.route.lef
export TILE_ROUTE_BLOCKAGE ?= $(TILE_VIEWS)/msched_tile.route_blockage

export ADDITIONAL_LEFS += $(TILE_ROUTE_LEF)
export ADDITIONAL_LIBS += $(TILE_LIB_SLOW)
export ADDITIONAL_GDS  += $(TILE_GDS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/msched_pkg.sv \
                        $(filter-out %/msched_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE       ?= $(CONSTRAINTS_DIR)/msched_top.flow.sdc

# The tile comes in as its Liberty cell, so its RTL is left out
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = msched_tile
export SYNTH_CANONICALIZE_TCL  = $(COMMON_DIR)/map_wrappers.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# Cells keep their unit's name, which the placement regions select on
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# DFFHQx4 has no scan twin. The platform assigns this list, so override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

export POST_SYNTH_TCL        = $(COMMON_DIR)/scan_swap.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/asap7_rc.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core come from the tile's abstract. The clean goals need neither,
# and run before the tile's views may exist, so they do not compute them. In
# any other goal, a failed script stops make.
ifeq ($(filter clean%,$(MAKECMDGOALS)),)
DIE_AREA := $(shell python3 $(TOP_FLOW_DIR)/die_area.py $(TILE_LEF) die)
ifneq ($(.SHELLSTATUS),0)
$(error die_area.py failed on $(TILE_LEF))
endif
CORE_AREA := $(shell python3 $(TOP_FLOW_DIR)/die_area.py $(TILE_LEF) core)
ifneq ($(.SHELLSTATUS),0)
$(error die_area.py failed on $(TILE_LEF))
endif
export DIE_AREA CORE_AREA
endif

# Pins are placed FIRM right after the die, so the flow's pin placer keeps them
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# The global router's layers are set in fastroute.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_regions.tcl
export PLACE_DENSITY        = 0.60
export TNS_END_PERCENT      = 100

# The stream ports have no rows near them once the tile rows sit on the
# core's edges, so port buffers and the placer's own timing buffers were
# pushed into the die corners and placement diverged (GPL-0305). Each port
# gets its own buffer instead, at the spine's edge below or above its pin
# (port_buffers.tcl, from place_regions.tcl).
export DONT_BUFFER_PORTS      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0

# repair_design buffers the report and grant wires where they cross the tiles,
# and every legalization first moves such buffers to the spine
# (repair_legalize.tcl), so it must reach that far
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 80}
export TOP_LEGALIZE_ARGS     = $(DETAIL_PLACEMENT_ARGS)
export PRE_DETAIL_PLACE_TCL             = $(TOP_FLOW_DIR)/repair_legalize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/repair_legalize.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Timing repair runs in POST_CTS_TCL on the built tree, because the port
# budgets follow the mean clock arrival.
export TOP_SDC                = $(SDC_FILE)
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts.tcl
# The tree builder's own settings (CTS_ARGS) are in route.mk

# Own trunks along the spine: group 0's registers below four column taps of
# a binary tree, and one feeder a group to its tiles' clock pins. The feeders
# lead the registers by the tile's own mean insertion at SS, and the ring
# clock pins likewise. The figures are the patched tile's mean clk and
# ring_clk arrivals at SS in the functional mode on its own parasitics, which
# its flow measures (msched_tile.latency beside its views). A figure set by
# hand went stale once: 239.5 ps against the routed tile's 270.9 ps left the
# tiles' registers late and gave run 028's flat scan_clk3 insertion of
# 703.7 ps against 700 ps.
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_STAGE_UM     = 100
TILE_LATENCY                 ?= $(TILE_VIEWS)/msched_tile.latency
export TOP_TILE_CLOCK_LATENCY = $(shell sed -n 's/^clk //p' $(TILE_LATENCY) 2>/dev/null)
export TOP_TILE_RING_LATENCY  = $(shell sed -n 's/^ring_clk //p' $(TILE_LATENCY) 2>/dev/null)

export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 5

# Set to 0 to repair setup alone
export TOP_REPAIR_HOLD ?= 1

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
export FASTROUTE_TCL       = $(TOP_FLOW_DIR)/fastroute.tcl

# Settings read only after placement, so that they do not move the placement
include $(TOP_FLOW_DIR)/route.mk
