# ============================================================================
# Makefile : build, check and sign off the scheduler
# ============================================================================

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

PROJECT_DIR := $(CURDIR)
BUILD       := $(PROJECT_DIR)/build
PYTHON      ?= python3

TILE_RESULTS := $(BUILD)/tile/results/asap7/msched_tile/base
TOP_RESULTS  := $(BUILD)/top/results/asap7/msched_top/base

.PHONY: all ci lint model vectors vectors-check bench mutants xcheck \
        tile-synth tile-place tile-views tile-early top-synth top-place \
        top-early top-early-synth top-picture floorplan-check chain-check top-floorplan-check views signoff clean

all: bench tile-place

# ----------------------------------------------------------------------------
# Model, vectors and RTL checks
# ----------------------------------------------------------------------------
model:
	$(PYTHON) model/check_model.py

vectors:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# Regenerates the vectors into the build folder and compares them with the
# committed copies, so a model change that is not regenerated fails.
vectors-check:
	rm -rf $(BUILD)/ci/cases && mkdir -p $(BUILD)/ci/cases
	$(PYTHON) tests/gen_cases.py --out $(BUILD)/ci/cases
	diff -rq tests/cases $(BUILD)/ci/cases

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common \
	  $$($(PYTHON) scripts/design_files.py designs/msched_top.json) --top-module msched_top

xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/xcheck.vvp -Irtl/common \
	  $$($(PYTHON) scripts/design_files.py designs/msched_top.json) tb/xcheck_tb.sv
	vvp -n $(BUILD)/xcheck/xcheck.vvp

# ----------------------------------------------------------------------------
# Bench and mutants under sign-off
# ----------------------------------------------------------------------------
bench:
	signoff lock
	signoff run signoff/msched_top.toml  --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/msched_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile

mutants:
	signoff run signoff/msched_top.toml  --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_top
	signoff run signoff/msched_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_tile

# ----------------------------------------------------------------------------
# Tile flow
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates,
# because every checkout gets new dates while build/ may survive.
TILE_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv flow/common/* flow/tile/* constraints/msched_tile.*))
TILE_HASH    = $$(cat $(TILE_INPUTS) | sha256sum | cut -c1-16)

tile-place:
	@hash=$(TILE_HASH); stamp=$(BUILD)/tile/place.stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(BUILD)/tile/msched_tile_placed.odb ]; then \
	  echo "tile placement is up to date ($$hash)"; \
	else \
	  $(MAKE) -C flow/tile clean && $(MAKE) -C flow/tile place placed && echo $$hash > $$stamp; \
	fi

tile-views: tile-place
	$(MAKE) -C flow/tile views picture

tile-early: tile-place
	signoff run signoff/msched_tile.toml --early build/tile/msched_tile_placed.odb

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(BUILD)/top
TOP_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv flow/common/* flow/top/* constraints/msched_top.*))
TOP_HASH    = $$(cat $(TOP_INPUTS) $(BUILD)/tile/views/msched_tile.lef | sha256sum | cut -c1-16)

top-synth: tile-views
	$(TOP_ORFS) synth

# The top's constraints against its synthesized netlist, as CI runs them
top-early-synth: top-synth
	signoff run signoff/msched_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

top-place: tile-views
	@hash=$(TOP_HASH); stamp=$(BUILD)/top/place.stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  echo "top placement is up to date ($$hash)"; \
	else \
	  $(TOP_ORFS) clean_all && $(TOP_ORFS) place && echo $$hash > $$stamp; \
	fi

top-picture: top-place
	PICTURE=$(BUILD)/top/msched_top_placed.png QT_QPA_PLATFORM=offscreen PLACED_ODB=$(TOP_RESULTS)/3_place.odb \
	  openroad -no_init -exit -threads 1 -gui flow/top/save_picture.tcl

top-early: top-place
	signoff run signoff/msched_top.toml --early $(TOP_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------
floorplan-check: tile-place
	openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py -- tile $(BUILD)/tile/msched_tile_placed.odb

chain-check: tile-place
	cd flow/tile && CHAIN_ODB=$(BUILD)/tile/msched_tile_placed.odb CHAIN_FILE=$(BUILD)/tile/msched_tile_placed.chains \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_DIR=$(PROJECT_DIR)/flow/common \
	  openroad -no_init -exit -threads 4 write_chains.tcl
	$(PYTHON) scripts/check_chains.py $(BUILD)/tile/msched_tile_placed.chains

top-floorplan-check: top-place
	openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py -- top $(TOP_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/signoff $(BUILD)/ci $(BUILD)/xcheck
