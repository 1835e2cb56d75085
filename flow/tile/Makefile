# ============================================================================
# Makefile : tile flow stages, views, picture and early check
# ============================================================================

PROJECT_DIR := $(abspath $(CURDIR)/../..)
BUILD_DIR   := $(PROJECT_DIR)/build/tile
RESULTS_DIR := $(BUILD_DIR)/results/asap7/msched_tile/base
PLACED_ODB  := $(BUILD_DIR)/msched_tile_placed.odb
THREADS     := 6

ORFS     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD_DIR)
OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_DIR=$(PROJECT_DIR)/flow/common \
           PLACED_ODB=$(PLACED_ODB) openroad -no_init -exit

.PHONY: synth floorplan place clean placed views picture early

# ----------------------------------------------------------------------------
# ORFS stages
# ----------------------------------------------------------------------------
synth floorplan place:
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
	VIEW_CORNER=slow VIEWS_DIR=$(BUILD_DIR)/views $(OPENROAD) -threads $(THREADS) write_views.tcl
	VIEW_CORNER=fast VIEWS_DIR=$(BUILD_DIR)/views $(OPENROAD) -threads $(THREADS) write_views.tcl

picture: $(PLACED_ODB)
	PICTURE=$(BUILD_DIR)/msched_tile_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 1 -gui save_picture.tcl

early: $(PLACED_ODB)
	cd $(PROJECT_DIR) && signoff run signoff/msched_tile.toml --early build/tile/msched_tile_placed.odb
