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
        top-early top-early-synth top-picture top-routed-picture floorplan-check chain-check top-floorplan-check \
        top-floorplan-synth views signoff clean \
        tile-route tile-eco top-route top-eco bumps-check scan-checks checks handoff model-check load-views \
        signoff-lock signoff-tile-func signoff-tile-shift signoff-top-func signoff-top-shift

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
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common scripts/lint.vlt \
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
TILE_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv) \
                 flow/common/asap7_rc.tcl flow/common/asap7_wrappers.v flow/common/map_wrappers.tcl \
                 flow/common/scan_swap.tcl flow/tile/config.mk flow/tile/pin_groups.tcl \
                 flow/tile/scan_stitch.tcl constraints/msched_tile.flow.sdc constraints/msched_tile.func.sdc)
TILE_HASH    = $$(cat $(TILE_INPUTS) | sha256sum | cut -c1-16)
TILE_ROUTE_INPUTS := $(TILE_INPUTS) flow/common/clock_report.tcl flow/tile/cts.tcl
TILE_ROUTE_HASH    = $$(cat $(TILE_ROUTE_INPUTS) | sha256sum | cut -c1-16)
TILE_ECO_INPUTS   := $(TILE_ROUTE_INPUTS) flow/tile/eco.tcl constraints/msched_tile.capture.sdc flow/tile/write_views.tcl \
                     flow/common/view_model.tcl scripts/anchor_model.py scripts/liberty_text.py
TILE_ECO_HASH      = $$(cat $(TILE_ECO_INPUTS) | sha256sum | cut -c1-16)

# Runs a recipe unless the stamp holds the same hash and the result exists
# (stamp, hash, result, recipe)
define stamped
	@hash=$(2); stamp=$(1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "$(notdir $(1)) is up to date ($$hash)"; \
	else \
	  rm -f $$stamp && $(4) && echo $$hash > $$stamp; \
	fi
endef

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
	signoff run signoff/msched_tile.toml -D work=build/tile --early build/tile/msched_tile_placed.odb

# Routed tile, its hold ECO in build/tile_eco, and that tile's hand-off views
TILE_FINAL := $(TILE_RESULTS)/6_final.gds
TILE_ECO   := $(BUILD)/tile_eco/results/asap7/msched_tile/base/6_final.gds

tile-route: tile-place
	$(call stamped,$(BUILD)/tile/route.stamp,$(TILE_ROUTE_HASH),$(TILE_FINAL),\
	  $(MAKE) -C flow/tile do-cts do-route do-finish do-gds)

tile-eco: tile-route
	$(call stamped,$(BUILD)/tile/eco.stamp,$(TILE_ECO_HASH),$(BUILD)/tile_eco/views/msched_tile_fast.lib,\
	  rm -f $(TILE_RESULTS)/7_eco.* && $(MAKE) -C flow/tile eco eco_views eco_picture eco_chains)

# The patched tile's mean clk and ring_clk arrivals at SS, which the top's
# clock trunks balance its tile pins against, and its registers' earliest,
# mean and latest arrivals with the pins driven as the top drives them, which
# the top's ECO moves the tiles by (flow/tile/report_clocks.tcl)
TILE_LATENCY      := $(BUILD)/tile_eco/views/msched_tile.latency
TILE_PIN_LATENCY  := $(BUILD)/tile_eco/views/msched_tile.pin_latency
TILE_LATENCY_HASH  = $$(cat $(TILE_ECO_INPUTS) flow/tile/report_clocks.tcl | sha256sum | cut -c1-16)

tile-latency: tile-eco
	$(call stamped,$(BUILD)/tile/latency.stamp,$(TILE_LATENCY_HASH),$(TILE_PIN_LATENCY),\
	  rm -f $(TILE_LATENCY) $(TILE_PIN_LATENCY) && $(MAKE) -C flow/tile eco_latency)

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(BUILD)/top
# Stages after placement read these, so they do not move the placement
TOP_ROUTE_SCRIPTS := flow/top/clock_trunk.tcl flow/top/cts.tcl flow/top/tree_leaves.tcl flow/top/pre_route.tcl flow/top/tile_tracks.tcl \
                     flow/top/final_rc.tcl flow/top/route.mk flow/top/grt_repair.tcl \
                     flow/top/mode_repair.tcl flow/top/session.tcl flow/top/delay_cells.tcl
# Scripts of the ECO, views, chains and picture act on finished databases
TOP_ECO_SCRIPTS   := flow/top/eco.tcl flow/top/clock_windows.tcl flow/top/extract.tcl flow/top/final_abstract.tcl
TOP_LATE_SCRIPTS  := $(TOP_ECO_SCRIPTS) flow/top/write_views.tcl flow/top/write_chains.tcl flow/top/save_picture.tcl
TOP_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv) \
                flow/common/asap7_rc.tcl flow/common/asap7_wrappers.v flow/common/map_wrappers.tcl \
                flow/common/scan_swap.tcl \
                $(filter-out $(TOP_ROUTE_SCRIPTS) $(TOP_LATE_SCRIPTS),$(wildcard flow/top/*)) \
                constraints/msched_top.flow.sdc constraints/msched_top.func.sdc)
TOP_HASH    = $$(cat $(TOP_INPUTS) $(BUILD)/tile_eco/views/msched_tile.lef | sha256sum | cut -c1-16)
TOP_LOGS := $(BUILD)/top/logs/asap7/msched_top/base
# Detailed routing threads; sign-off and other runs beside it share the cores
TOP_ROUTE_THREADS ?= 14
TOP_ROUTE_INPUTS := $(TOP_INPUTS) flow/common/clock_report.tcl $(TOP_ROUTE_SCRIPTS)
TOP_ROUTE_HASH    = $$(cat $(TOP_ROUTE_INPUTS) $(BUILD)/tile_eco/views/msched_tile.lef \
                       $(BUILD)/tile_eco/views/msched_tile_*.lib $(TILE_LATENCY) | sha256sum | cut -c1-16)

# The top reads the tile through a copy of its abstract (views folder given)
tile_route_view = $(PYTHON) flow/top/tile_route_view.py $(1)/msched_tile.lef $(1)/msched_tile.route.lef \
                    $(1)/msched_tile.route_blockage

top-synth: tile-views
	$(call tile_route_view,$(BUILD)/tile/views)
	$(TOP_ORFS) synth

# The top's constraints against its synthesized netlist, as CI runs them
top-early-synth: top-synth
	signoff run signoff/msched_top.toml -D tile=build/tile --early $(TOP_RESULTS)/1_2_yosys.v

top-place: tile-eco
	@hash=$(TOP_HASH); stamp=$(BUILD)/top/place.stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  echo "top placement is up to date ($$hash)"; \
	else \
	  $(call tile_route_view,$(BUILD)/tile_eco/views) && \
	  $(TOP_ORFS) clean_all && $(TOP_ORFS) TILE_VIEWS=$(BUILD)/tile_eco/views place && echo $$hash > $$stamp; \
	fi

# Clock tree, routing and GDS on the patched tile's views
top-route: top-place tile-eco tile-latency
	$(call stamped,$(BUILD)/top/route.stamp,$(TOP_ROUTE_HASH),$(TOP_RESULTS)/6_final.gds,\
	  $(TOP_ORFS) TILE_VIEWS=$(BUILD)/tile_eco/views do-cts && \
	  odb=$(TOP_RESULTS)/4_1_cts.odb && \
	  for session in shift:slow shift:fast capture:slow capture:fast; do \
	    name=$${session%:*}_$${session#*:}; \
	    $(TOP_ECO_ENV) REPAIR_MODE=$${session%:*} SESSION_CORNERS=$${session#*:} REPAIR_HOLD_MARGIN=15 \
	      SESSION_ODB=$$odb REPAIR_RESULT=$(TOP_RESULTS)/4_2_$$name.odb \
	      openroad -no_init -exit -threads 8 -log $(TOP_LOGS)/4_2_mode_$$name.log flow/top/mode_repair.tcl || exit 1; \
	    odb=$(TOP_RESULTS)/4_2_$$name.odb; \
	  done && \
	  cp $$odb $(TOP_RESULTS)/4_cts.odb && \
	  $(TOP_ORFS) TILE_VIEWS=$(BUILD)/tile_eco/views NUM_CORES=$(TOP_ROUTE_THREADS) do-route do-finish do-gds)

# Lockup clock and hold ECO on the routed top, laid out as a work folder of
# its own (build/top_eco) that sign-off reads with -D work=
TOP_ECO_DIR      := $(BUILD)/top_eco
TOP_ECO_RESULTS  := $(TOP_ECO_DIR)/results/asap7/msched_top/base
TOP_ECO_HASH      = $$(cat $(TOP_ROUTE_INPUTS) $(TOP_ECO_SCRIPTS) \
                       $(BUILD)/tile_eco/views/msched_tile.lef $(BUILD)/tile_eco/views/msched_tile_*.lib \
                       $(TILE_LATENCY) $(TILE_PIN_LATENCY) | sha256sum | cut -c1-16)
# The final database is read again with the tile's own abstract; the cell
# LEFs are the LVT and SLVT ones that ASAP7_USE_VT in flow/top/config.mk gives
ASAP7_LEF         := $(FLOW_HOME)/platforms/asap7/lef
TOP_FINAL_ENV     = TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef TILE_LEF=$(TILE_ECO_DIR)/views/msched_tile.lef \
                    CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef"
TOP_ECO_ENV       = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_DIR=$(PROJECT_DIR)/flow/common \
                    TOP_FLOW_DIR=$(PROJECT_DIR)/flow/top TILE_VIEWS=$(TILE_ECO_DIR)/views \
                    TOP_TILE_CLOCK_LATENCY=$(shell sed -n 's/^clk //p' $(TILE_LATENCY)) \
                    TOP_TILE_PIN_LATENCY=$(TILE_PIN_LATENCY)

top-eco: top-route
	$(call stamped,$(BUILD)/top/eco.stamp,$(TOP_ECO_HASH),$(TOP_ECO_RESULTS)/6_final.gds,\
	  rm -rf $(TOP_ECO_DIR) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_DIR)/logs/asap7/msched_top/base $(TOP_ECO_DIR)/reports && \
	  odb=$(TOP_RESULTS)/6_final.odb && spef= && changed=1 && pass=0 && \
	  windows="shift=$(TOP_ECO_DIR)/reports/clock_windows.shift capture=$(TOP_ECO_DIR)/reports/clock_windows.capture" && \
	  for session in clock:slow func:slow+fast capture:slow capture:fast shift:slow shift:fast final:slow+fast; do \
	    mode=$${session%:*}; corners=$$(echo $${session#*:} | tr + ' '); pass=$$((pass + 1)); \
	    name=$${pass}_$${mode}_$$(echo $${session#*:} | tr + _); \
	    if [ $$changed != 0 ]; then \
	      spef=$(TOP_ECO_DIR)/7_eco_$$name.spef; \
	      $(TOP_ECO_ENV) EXTRACT_ODB=$$odb EXTRACT_SPEF=$$spef \
	        openroad -no_init -exit -threads 4 -log $(TOP_ECO_DIR)/logs/7_extract_$$name.log flow/top/extract.tcl || exit 1; \
	    fi; \
	    if [ $$mode = clock ]; then \
	      pids=; \
	      for window in $$windows; do \
	        $(TOP_ECO_ENV) SESSION_CORNERS=slow SESSION_ODB=$$odb ECO_SPEF_SLOW=$$spef \
	          WINDOWS_MODE=$${window%%=*} WINDOWS_FILE=$${window#*=} \
	          openroad -no_init -exit -threads 4 -log $(TOP_ECO_DIR)/logs/7_windows_$${window%%=*}.log \
	          flow/top/clock_windows.tcl & pids="$$pids $$!"; \
	      done; \
	      for pid in $$pids; do wait $$pid || exit 1; done; \
	    fi; \
	    $(TOP_ECO_ENV) ECO_MODE=$$mode ECO_CLOCK_WINDOWS="$$windows" ECO_NAME=$$name SESSION_CORNERS="$$corners" SESSION_ODB=$$odb \
	      ECO_RESULT=$(TOP_ECO_RESULTS)/7_eco_$$name.odb \
	      ECO_DEF=$(TOP_ECO_RESULTS)/6_final.def ECO_REPORTS=$(TOP_ECO_DIR)/reports ECO_HOLD_MARGIN=4 \
	      ECO_SPEF_SLOW=$$spef ECO_SPEF_FAST=$$spef \
	      openroad -no_init -exit -threads 8 -log $(TOP_ECO_DIR)/logs/7_eco_$$name.log flow/top/eco.tcl || exit 1; \
	    changed=$$(sed -n 's/^eco: \([0-9]*\) cells added or resized.*/\1/p' $(TOP_ECO_DIR)/logs/7_eco_$$name.log); \
	    [ -n "$$changed" ] || { echo "no ECO count in 7_eco_$$name.log"; exit 1; }; \
	    odb=$(TOP_ECO_RESULTS)/7_eco_$$name.odb; \
	  done && \
	  $(TOP_FINAL_ENV) FINAL_DEF=$(TOP_ECO_RESULTS)/6_final.def FINAL_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
	    openroad -no_init -exit -threads 1 -log $(TOP_ECO_DIR)/logs/7_final_abstract.log flow/top/final_abstract.tcl && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/ && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(TOP_ECO_DIR) \
	    TILE_VIEWS=$(TILE_ECO_DIR)/views NUM_CORES=8 do-gds)

# The committed feed points must equal those that the grid script writes
bumps-check: top-place
	tail -n +4 signoff/msched_top.bumps.toml | diff - $(TOP_RESULTS)/bump_sources.toml

top-picture: top-place
	PICTURE=$(BUILD)/top/msched_top_placed.png QT_QPA_PLATFORM=offscreen PLACED_ODB=$(TOP_RESULTS)/3_place.odb \
	  openroad -no_init -exit -threads 1 -gui flow/top/save_picture.tcl

# The routed top after its ECO, wires shown, as committed in doc/images
top-routed-picture: top-eco
	PICTURE=$(TOP_ECO_DIR)/msched_top_routed.png PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  PLACED_ODB=$(TOP_ECO_RESULTS)/6_final.odb openroad -no_init -exit -threads 1 -gui flow/top/save_picture.tcl

top-early: top-place
	signoff run signoff/msched_top.toml -D tile=build/tile --early $(TOP_RESULTS)/3_place.odb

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

# The top's floorplan and pins on the placed tile's views, as CI checks them.
# It reads the netlist that top-synth left and does not make it again,
# because writing the tile's views again would synthesize the top again.
# It has a work folder of its own, so that the placed top's bump feed points,
# which bumps-check reads, are left alone.
TOP_FLOORPLAN_DIR     := $(BUILD)/top_floorplan
TOP_FLOORPLAN_RESULTS := $(TOP_FLOORPLAN_DIR)/results/asap7/msched_top/base

top-floorplan-synth: $(TOP_RESULTS)/1_synth.odb
	rm -rf $(TOP_FLOORPLAN_DIR) && mkdir -p $(TOP_FLOORPLAN_RESULTS)
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOORPLAN_RESULTS)/
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(TOP_FLOORPLAN_DIR) \
	  NUM_CORES=4 do-floorplan
	openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py -- top $(TOP_FLOORPLAN_RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------------
# Each level is run once a power mode. The top of each mode reads the tile
# report of the same mode, so the tile runs come first.
SIGNOFF_JOBS ?= 6
SHIFT_POWER  := -D power=shift -D workload=shift_power
TILE_ECO_DIR := $(BUILD)/tile_eco
TOP_CHAINS   := $(BUILD)/top/msched_top.chains

SIGNOFF_LOGS := $(BUILD)/signoff/logs
TILE_SIGNOFF_JOBS ?= 3
# Each run writes its figures into runs/signoff.csv (SIGNOFF_RECORD= leaves it)
SIGNOFF_RECORD ?= --record

# A failed run does not stop the others: each one leaves its exit status,
# and the signoff target fails on any of them. The tile runs go beside the
# top's routing and ECO, and the two top runs beside each other. The
# sub-makes are started with -j1, since the flow's own makefile is given
# stages as separate goals that must run in order.
signoff-lock:
	signoff lock
	mkdir -p $(SIGNOFF_LOGS)

signoff-tile-func: signoff-lock
	signoff run signoff/msched_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/tile-func.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/tile-func.status

signoff-tile-shift: signoff-lock
	signoff run signoff/msched_tile.toml $(SHIFT_POWER) -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/tile-shift.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/tile-shift.status

signoff-top-func: signoff-lock
	signoff run signoff/msched_top.toml -D work=build/top_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/top-func.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/top-func.status

signoff-top-shift: signoff-lock
	signoff run signoff/msched_top.toml -D work=build/top_eco $(SHIFT_POWER) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/top-shift.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/top-shift.status

signoff: signoff-lock tile-eco
	rm -f $(SIGNOFF_LOGS)/*.status
	( $(MAKE) -j1 signoff-tile-func; $(MAKE) -j1 signoff-tile-shift ) & \
	  $(MAKE) -j1 top-eco bumps-check; built=$$?; wait; exit $$built
	{ $(MAKE) -j1 scan-checks > $(SIGNOFF_LOGS)/scan.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/scan.status; } & scan=$$!; \
	  $(MAKE) -j1 signoff-top-func & top_func=$$!; $(MAKE) -j1 signoff-top-shift & top_shift=$$!; \
	  wait $$scan $$top_func $$top_shift
	status=0; \
	for run in tile-func tile-shift top-func top-shift; do \
	  grep -E '^(SIGNOFF|OPEN|ERROR)' $(SIGNOFF_LOGS)/$$run.log || echo "$$run: no verdict in its log"; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$run.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(if $(SIGNOFF_RECORD),$(PYTHON) scripts/check_record.py runs/signoff.csv \
	  $(foreach run,msched_tile-func msched_tile-shift msched_top-func msched_top-shift,$(BUILD)/signoff/$(run)/report.json) || status=1;) \
	$(MAKE) -j1 checks SCAN_STATUS=$(SIGNOFF_LOGS)/scan.status || status=1; \
	exit $$status

# Chains of both levels and the gate-level scan simulations of the routed
# databases. The sign-off target runs them beside the top's sign-off runs.
scan-checks:
	mkdir -p $(BUILD)/scan
	status=0; \
	python3 scripts/check_chains.py $(TILE_ECO_DIR)/msched_tile.chains || status=1; \
	CHAIN_ODB=$(TOP_ECO_RESULTS)/6_final.odb TILE_CHAINS=$(TILE_ECO_DIR)/msched_tile.chains CHAIN_FILE=$(TOP_CHAINS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 flow/top/write_chains.tcl || status=1; \
	python3 scripts/check_chains.py $(TOP_CHAINS) --tile-chains $(TILE_ECO_DIR)/msched_tile.chains || status=1; \
	python3 scripts/scan_shift_sim.py $(TILE_ECO_DIR)/msched_tile.chains $(TILE_ECO_DIR)/results/asap7/msched_tile/base/6_final.odb \
	  --work $(BUILD)/scan/tile || status=1; \
	python3 scripts/scan_shift_sim.py $(TOP_CHAINS) $(TOP_ECO_RESULTS)/6_final.odb \
	  --tile-chains $(TILE_ECO_DIR)/msched_tile.chains --tile-netlist $(TILE_ECO_DIR)/results/asap7/msched_tile/base/6_final.odb \
	  --simulator verilator --jobs 2 --work $(BUILD)/scan/top || status=1; \
	exit $$status

# Scan checks, flat timing and clocks, cell mix and iteration figures
# The scan checks run in the background beside the flat sessions, unless
# SCAN_STATUS names the status file of a scan-checks run already made. A flat
# top session takes about 18 GB (run 014) and the top's scan simulation
# several more, so one flat session at a time.
FLAT_JOBS ?= 1
SCAN_STATUS ?=
checks:
	mkdir -p $(BUILD)/scan
	status=0; \
	$(if $(SCAN_STATUS),,$(MAKE) -j1 scan-checks > $(BUILD)/scan/checks.log 2>&1 & scan=$$!;) \
	FLAT_TILE_SPEF_DIR=$(BUILD)/signoff/msched_tile-func/parasitics FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/msched_top-func/parasitics \
	  FLAT_TILE_NETLIST=$(BUILD)/signoff/msched_tile-func/layout/final.v FLAT_TOP_NETLIST=$(BUILD)/signoff/msched_top-func/layout/final.v \
	  FLAT_JOBS=$(FLAT_JOBS) bash scripts/flat_timing.sh all || status=1; \
	openroad -no_init -exit -threads 1 -python scripts/cell_mix.py -- tile $(TILE_ECO_DIR)/results/asap7/msched_tile/base/6_final.odb || status=1; \
	openroad -no_init -exit -threads 1 -python scripts/cell_mix.py -- top $(TOP_ECO_RESULTS)/6_final.odb --utilization 10 65 || status=1; \
	$(PYTHON) scripts/iteration_figures.py || status=1; \
	$(if $(SCAN_STATUS),cat $(SIGNOFF_LOGS)/scan.log; [ "$$(cat $(SCAN_STATUS) 2>/dev/null)" = 0 ] || status=1;,wait $$scan || status=1; cat $(BUILD)/scan/checks.log;) \
	exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty of each corner, netlist,
# SPEF of each corner, the SDC of each mode and the chain files. The top's
# segments name tile chains, so the tile's chain file goes with it.
HANDOFF := $(BUILD)/handoff

handoff: top-eco
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/msched_tile $(HANDOFF)/msched_top
	cp $(TILE_ECO_DIR)/results/asap7/msched_tile/base/6_final.gds $(HANDOFF)/msched_tile/msched_tile.gds
	cp $(TILE_ECO_DIR)/views/msched_tile.lef $(TILE_ECO_DIR)/views/msched_tile.v \
	   $(TILE_ECO_DIR)/views/msched_tile_*.lib $(TILE_ECO_DIR)/views/msched_tile_*.spef \
	   $(TILE_ECO_DIR)/views/msched_tile_*.views.sdc $(HANDOFF)/msched_tile/
	cp constraints/msched_tile.func.sdc constraints/msched_tile.shift.sdc constraints/msched_tile.capture.sdc $(HANDOFF)/msched_tile/
	cp $(TILE_ECO_DIR)/msched_tile.chains $(HANDOFF)/msched_tile/
	for corner in slow typical fast; do \
	  VIEW_ODB=$(TOP_ECO_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF)/msched_top TILE_VIEWS=$(TILE_ECO_DIR)/views \
	    WRITER_DIR=$(BUILD)/handoff_writer \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_DIR=$(PROJECT_DIR)/flow/common \
	    openroad -no_init -exit -threads 4 flow/top/write_views.tcl || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/msched_top/msched_top.gds
	cp constraints/msched_top.func.sdc constraints/msched_top.shift.sdc constraints/msched_top.capture.sdc $(HANDOFF)/msched_top/
	cp $(TOP_CHAINS) $(HANDOFF)/msched_top/
	$(MAKE) -j1 model-check

# Each Liberty view of both levels against its netlist and SPEF
# (scripts/model_check.py); the figures go to MODEL_CHECK_OUT
MODEL_CHECK_OUT ?= $(BUILD)/model_check
model-check:
	mkdir -p $(MODEL_CHECK_OUT)
	$(PYTHON) scripts/model_check.py $(HANDOFF) --work $(MODEL_CHECK_OUT) | tee $(MODEL_CHECK_OUT)/report.txt; \
	  exit $${PIPESTATUS[0]}

# Each hand-off view loaded once: LEF, Liberty, netlist and SPEF in OpenROAD
# with a timing report on each corner, and the GDS in KLayout. LOAD_VIEWS can
# name another hand-off folder. The logs and the status of each load go to
# LOAD_OUT, and any failed load fails the target.
LOAD_VIEWS ?= $(HANDOFF)
LOAD_OUT   ?= $(BUILD)/load_views
PYTHON_EXE ?= python3

load-views:
	mkdir -p $(LOAD_OUT)
	status=0; \
	for design in msched_tile msched_top; do \
	  VIEW_DESIGN=$$design VIEWS_DIR=$(LOAD_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -exit -threads 4 scripts/load_views.tcl > $(LOAD_OUT)/$$design.log 2>&1 || status=1; \
	  grep -E '^(LEF|Liberty|Netlist|LOAD) ' $(LOAD_OUT)/$$design.log || { echo "$$design: no result in its log"; status=1; }; \
	  macro=$$([ $$design = msched_top ] && echo "--macro msched_tile"); \
	  $(PYTHON_EXE) scripts/load_gds.py $(LOAD_VIEWS)/$$design/$$design.gds $$design \
	    --lef $(LOAD_VIEWS)/$$design/$$design.lef $$macro > $(LOAD_OUT)/$$design.gds.log 2>&1 || status=1; \
	  cat $(LOAD_OUT)/$$design.gds.log; \
	done; \
	echo $$status > $(LOAD_OUT)/status; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/top_floorplan $(BUILD)/signoff $(BUILD)/ci $(BUILD)/xcheck
