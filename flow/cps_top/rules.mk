# cps_top floorplan, power grid, placement and global route, included by the Makefile after its tile rules

TOP_VIEWS := $(TOP_DIR)/views
TILE_VIEWS = $(TOP_VIEWS)/cps_tile.lef $(TOP_VIEWS)/cps_tile.slow.lib $(TOP_VIEWS)/cps_tile.fast.lib
TOP_SETUP = flow/cps_top/setup.tcl constraints/cps_top.func.sdc $(FLOW_COMMON) $(TILE_VIEWS)
TOP_ROUTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS) MEMORY_LIBS="$(MEMORY_LIBS)" \
	MEMORY_LEFS="$(MEMORY_LEFS)" SDC=constraints/cps_top.func.sdc BUILD=$(TOP_DIR)

.PHONY: tile-views floorplan-top place-top groute-top check-floorplan-top

tile-views: $(TILE_VIEWS)
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/cps_top.png
groute-top: $(TOP_DIR)/groute.odb

# early views of the tile from its placed database, one corner a session
$(TOP_VIEWS)/tile.hash: $(TILE_DIR)/place.def flow/cps_top/tile_views.tcl constraints/cps_tile.func.sdc
$(TOP_VIEWS)/tile.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(PLATFORM_DIR)

$(TILE_VIEWS) &: $(TOP_VIEWS)/tile.hash
	@mkdir -p $(TOP_DIR)/logs
	for corner in slow fast; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS) CORNER=$$corner INPUT_DB=$(TILE_DIR)/place.odb \
	    SDC=constraints/cps_tile.func.sdc $(ROUTER_RUN) flow/cps_top/tile_views.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/tile_views_$$corner.log; \
	done

# top floorplan and power grid
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v flow/cps_top/floorplan.tcl $(TOP_SETUP)
$(TOP_DIR)/floorplan.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(PLATFORM_DIR) $(MEMORIES)

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.hash
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ROUTER_ENV) NETLIST=$(TOP_DIR)/synth.v $(ROUTER_RUN) flow/cps_top/floorplan.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/floorplan.log

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/floorplan.def flow/cps_top/pdn.tcl $(TOP_SETUP)
$(TOP_DIR)/pdn.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(PLATFORM_DIR) $(MEMORIES)

$(TOP_DIR)/pdn.odb $(TOP_DIR)/pdn.def &: $(TOP_DIR)/pdn.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/floorplan.odb $(ROUTER_RUN) flow/cps_top/pdn.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/pdn.log

# top placement
$(TOP_DIR)/place.hash: $(TOP_DIR)/pdn.def flow/cps_top/place.tcl flow/cps_top/trunk.tcl $(TOP_SETUP)
$(TOP_DIR)/place.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(PLATFORM_DIR) $(MEMORIES)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/pdn.odb $(ROUTER_RUN) flow/cps_top/place.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/place.log

# The router draws no pictures, so the open OpenROAD draws the placed top from its DEF.
$(TOP_DIR)/cps_top.png: $(TOP_DIR)/place.def flow/cps_top/picture.tcl $(TOP_VIEWS)/cps_tile.lef
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS) MEMORY_LEFS="$(MEMORY_LEFS)" DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cps_top/picture.tcl

# top global route
$(TOP_DIR)/groute.hash: $(TOP_DIR)/place.def flow/cps_top/groute.tcl flow/cps_top/trunk.tcl $(TOP_SETUP)
$(TOP_DIR)/groute.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(PLATFORM_DIR) $(MEMORIES)

$(TOP_DIR)/groute.odb $(TOP_DIR)/groute.def &: $(TOP_DIR)/groute.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/place.odb $(ROUTER_RUN) flow/cps_top/groute.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/groute.log

# placed top against the floorplan and scan targets
check-floorplan-top: $(TOP_DIR)/place.def
	PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LEFS="$(MEMORY_LEFS)" TILE_LEF=$(TOP_VIEWS)/cps_tile.lef DEF=$< \
	FLOW=flow/cps_top LIMITS=signoff/cps_top.limits.toml \
	openroad -no_init -no_splash -exit signoff/scripts/check_floorplan_top.tcl
