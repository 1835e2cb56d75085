# ============================================================================
# Makefile : tile flow stages, views, chains and pictures
# ============================================================================

PROJECT_DIR := $(abspath $(CURDIR)/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/tile
RESULTS_DIR := $(BUILD_DIR)/results/asap7/msched_tile/base
PLACED_ODB  := $(BUILD_DIR)/msched_tile_placed.odb
FINAL_ODB   := $(RESULTS_DIR)/6_final.odb
THREADS     := 6

ORFS     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD_DIR) \
           NUM_CORES=$(THREADS)
OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_DIR=$(PROJECT_DIR)/flow/common \
           PLACED_ODB=$(PLACED_ODB) openroad -no_init -exit

.PHONY: synth floorplan place cts grt route finish clean placed views picture early \
        final_views final_picture chains clocks do-cts do-route do-finish do-gds

# ----------------------------------------------------------------------------
# ORFS stages
# ----------------------------------------------------------------------------
synth floorplan place cts grt route finish:
	$(ORFS) $@

# Stages without date checks, for a build folder that outlives the checkout
do-cts do-route do-finish do-gds:
	$(ORFS) $@

clean:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Placed tile
# ----------------------------------------------------------------------------
placed: $(PLACED_ODB)

$(PLACED_ODB): $(RESULTS_DIR)/3_place.odb
	cp $< $@

views: $(PLACED_ODB)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD_DIR)/views $(OPENROAD) -threads $(THREADS) write_views.tcl || exit 1; \
	done

picture: $(PLACED_ODB)
	PICTURE=$(BUILD_DIR)/msched_tile_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 1 -gui save_picture.tcl

early: $(PLACED_ODB)
	cd $(PROJECT_DIR) && signoff run signoff/msched_tile.toml -D work=build/tile --early build/tile/msched_tile_placed.odb

# ----------------------------------------------------------------------------
# Routed tile
# ----------------------------------------------------------------------------
final_views: $(BUILD_DIR)/views/msched_tile_slow.spef

$(BUILD_DIR)/views/msched_tile_slow.spef: $(FINAL_ODB)
	for corner in slow typical fast; do \
	  VIEW_ODB=$< VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD_DIR)/views $(OPENROAD) -threads $(THREADS) write_views.tcl || exit 1; \
	done

final_picture: $(FINAL_ODB)
	PICTURE_ODB=$< PICTURE=$(BUILD_DIR)/msched_tile_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 1 -gui save_picture.tcl

chains: $(FINAL_ODB)
	CHAIN_ODB=$< CHAIN_FILE=$(BUILD_DIR)/msched_tile.chains $(OPENROAD) -threads $(THREADS) write_chains.tcl
	python3 $(PROJECT_DIR)/scripts/check_chains.py $(BUILD_DIR)/msched_tile.chains

clocks: $(BUILD_DIR)/views/msched_tile_slow.spef
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(BUILD_DIR)/views/msched_tile_$$corner.spef CLOCK_MODE=$$mode \
	      VIEW_CORNER=$$corner $(OPENROAD) -threads $(THREADS) report_clocks.tcl; \
	  done; \
	done | tee $(BUILD_DIR)/msched_tile.clocks.log

# ----------------------------------------------------------------------------
# Hold ECO
# ----------------------------------------------------------------------------
# The patched tile is also laid out as a work folder of its own, so that the
# sign-off configuration reads it with -D work=.
ECO_WORK     ?= $(PROJECT_DIR)/build/tile_eco
ECO_RESULTS  := $(ECO_WORK)/results/asap7/msched_tile/base
ECO_LOGS     := $(ECO_WORK)/logs/asap7/msched_tile/base

.PHONY: eco

eco: $(RESULTS_DIR)/7_eco.gds

# Views of the routed tile before the ECO, whose parasitics the ECO reads
ROUTED_VIEWS := $(BUILD_DIR)/routed_views

$(ROUTED_VIEWS)/msched_tile_fast.spef: $(FINAL_ODB)
	for corner in slow fast; do \
	  VIEW_ODB=$< VIEW_CORNER=$$corner VIEWS_DIR=$(ROUTED_VIEWS) $(OPENROAD) -threads $(THREADS) write_views.tcl || exit 1; \
	done

$(RESULTS_DIR)/7_eco.odb: $(FINAL_ODB) eco.tcl $(ROUTED_VIEWS)/msched_tile_fast.spef
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/reports
	ECO_ODB=$< ECO_RESULT=$@ ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_SPEF_DIR=$(ROUTED_VIEWS) \
	  ECO_REPORTS=$(ECO_WORK)/reports $(OPENROAD) -threads $(THREADS) -log $(ECO_LOGS)/7_eco.log eco.tcl

$(RESULTS_DIR)/7_eco.gds: $(RESULTS_DIR)/7_eco.odb
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(ECO_WORK) \
	  NUM_CORES=$(THREADS) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@
	cp $< $(ECO_RESULTS)/6_final.odb
	cp $(RESULTS_DIR)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Views, picture and chains of the patched tile
# ----------------------------------------------------------------------------
.PHONY: eco_views eco_picture eco_chains eco_latency

eco_views: $(RESULTS_DIR)/7_eco.gds
	for corner in slow typical fast; do \
	  VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_WORK)/views \
	    $(OPENROAD) -threads $(THREADS) write_views.tcl || exit 1; \
	done

eco_picture: $(RESULTS_DIR)/7_eco.gds
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE=$(ECO_WORK)/msched_tile_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 1 -gui save_picture.tcl

eco_chains: $(RESULTS_DIR)/7_eco.gds
	CHAIN_ODB=$(ECO_RESULTS)/6_final.odb CHAIN_FILE=$(ECO_WORK)/msched_tile.chains \
	  $(OPENROAD) -threads $(THREADS) write_chains.tcl
	python3 $(PROJECT_DIR)/scripts/check_chains.py $(ECO_WORK)/msched_tile.chains

# Mean register clock arrival of the patched tile at SS in the functional mode,
# on its own parasitics, for the top's clock trunks, and the registers'
# arrivals with the clock pins driven as the top drives them, for its ECO
eco_latency:
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_WORK)/views/msched_tile_slow.spef CLOCK_MODE=func \
	  VIEW_CORNER=slow LATENCY_FILE=$(ECO_WORK)/views/msched_tile.latency \
	  PIN_LATENCY_FILE=$(ECO_WORK)/views/msched_tile.pin_latency \
	  $(OPENROAD) -threads $(THREADS) report_clocks.tcl
	cat $(ECO_WORK)/views/msched_tile.latency $(ECO_WORK)/views/msched_tile.pin_latency
