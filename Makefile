# mildenhall-cps: synthesis of both levels, and the tile through placement

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TILE_DIR := $(BUILD_DIR)/cps_tile
TOP_DIR := $(BUILD_DIR)/cps_top

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
TILE_RTL := $(call design_files,designs/cps_tile.json)
TOP_RTL := $(call design_files,designs/cps_top.json)

MEMORIES := fakeram_256x128 fakeram7_64x256
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

FLOW_COMMON = $(wildcard flow/common/*.tcl)
TILE_SETUP = flow/cps_tile/setup.tcl constraints/cps_tile.func.sdc $(FLOW_COMMON)

.PHONY: synth-tile floorplan-tile place-tile synth-top check-floorplan-tile tool-versions clean-tile clean-top FORCE

synth-tile: $(TILE_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/pdn.odb
place-tile: $(TILE_DIR)/place.odb
synth-top: $(TOP_DIR)/synth.v

# Content stamps: a stage's .hash holds the hash of its inputs and settings, and is rewritten only when that changes,
# so a stage reruns when an input's content changes, not its date.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# tile synthesis
$(TILE_DIR)/synth.hash: $(TILE_RTL) tools/synth.tcl tools/tools.mk constraints/cps_tile.func.sdc
$(TILE_DIR)/synth.hash: STAGE_SETTINGS = $(SYNTHESIS_RUN) $(SYNTHESIS_VERSION) $(PLATFORM_DIR) $(TILE_RTL)

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.hash
	@mkdir -p $(TILE_DIR)/reports $(TILE_DIR)/logs
	DESIGN=cps_tile RTL_FILES="$(TILE_RTL)" BLACK_BOXES="" RESET_INPUTS="rst_n" \
	MACRO_LIBS="" MACRO_LEFS="" SDC=constraints/cps_tile.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	REPORTS=$(TILE_DIR)/reports NETLIST=$@ \
	$(SYNTHESIS_RUN) 2>&1 | tee $(TILE_DIR)/logs/synth.log

# tile floorplan and power grid
$(TILE_DIR)/floorplan.hash: $(TILE_DIR)/synth.v flow/cps_tile/floorplan.tcl $(TILE_SETUP)
$(TILE_DIR)/floorplan.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

$(TILE_DIR)/floorplan.odb $(TILE_DIR)/floorplan.def &: $(TILE_DIR)/floorplan.hash
	@mkdir -p $(TILE_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(TILE_DIR)/synth.v SDC=constraints/cps_tile.func.sdc BUILD=$(TILE_DIR) \
	$(ROUTER_RUN) flow/cps_tile/floorplan.tcl 2>&1 | tee $(TILE_DIR)/logs/floorplan.log

$(TILE_DIR)/pdn.hash: $(TILE_DIR)/floorplan.odb flow/cps_tile/pdn.tcl $(TILE_SETUP)
$(TILE_DIR)/pdn.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

$(TILE_DIR)/pdn.odb $(TILE_DIR)/pdn.def &: $(TILE_DIR)/pdn.hash
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(TILE_DIR)/floorplan.odb SDC=constraints/cps_tile.func.sdc BUILD=$(TILE_DIR) \
	$(ROUTER_RUN) flow/cps_tile/pdn.tcl 2>&1 | tee $(TILE_DIR)/logs/pdn.log

# tile placement
$(TILE_DIR)/place.hash: $(TILE_DIR)/pdn.odb flow/cps_tile/place.tcl $(TILE_SETUP)
$(TILE_DIR)/place.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

$(TILE_DIR)/place.odb $(TILE_DIR)/place.def &: $(TILE_DIR)/place.hash
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(TILE_DIR)/pdn.odb SDC=constraints/cps_tile.func.sdc BUILD=$(TILE_DIR) \
	$(ROUTER_RUN) flow/cps_tile/place.tcl 2>&1 | tee $(TILE_DIR)/logs/place.log

# the final tile against the floorplan and scan targets; CI, which places the tile but does not route it, checks
# the placed tile
TILE_CHECK_DEF ?= $(TILE_DIR)/eco.def
check-floorplan-tile: $(TILE_CHECK_DEF)
	python3 signoff/scripts/check_floorplan.py --def $< --platform $(PLATFORM_DIR) \
	    --flow flow/cps_tile --limits signoff/cps_tile.limits.toml --chains 4

# top synthesis, netlist only: the tile and the memories stay black boxes, or the tile is read from its view
TILE_LIB ?=
$(TOP_DIR)/synth.hash: $(TOP_RTL) tools/synth.tcl tools/tools.mk constraints/cps_top.func.sdc $(TILE_LIB)
$(TOP_DIR)/synth.hash: STAGE_SETTINGS = $(SYNTHESIS_RUN) $(SYNTHESIS_VERSION) $(PLATFORM_DIR) $(TOP_RTL) $(TILE_LIB)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	DESIGN=cps_top RTL_FILES="$(TOP_RTL)" BLACK_BOXES="cps_tile $(MEMORIES)" RESET_INPUTS="rst_n presetn" \
	MACRO_LIBS="$(MEMORY_LIBS) $(TILE_LIB)" MACRO_LEFS="$(MEMORY_LEFS)" SDC=constraints/cps_top.func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) REPORTS=$(TOP_DIR)/reports NETLIST=$@ \
	$(SYNTHESIS_RUN) 2>&1 | tee $(TOP_DIR)/logs/synth.log

tool-versions:
	@$(TOOL_VERSIONS)

clean-tile:
	rm -rf $(TILE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# the tile from placement to GDS and views
include flow/cps_tile/rules.mk

# the top from its floorplan to GDS
include flow/cps_top/rules.mk

# hand-off of both levels
include flow/handoff/rules.mk

# bench runs in the simulator and in Verilator
include tools/bench.mk

# checks of every landing
include ci.mk

# every level to GDS, sign-off and the own checks
include signoff.mk
