# cps_top from floorplan to GDS, included by the Makefile after its tile rules

# The top is built on the routed tile's hand-off views. Until those exist, TOP_TILE_VIEWS=$(TOP_DIR)/views takes
# early views from the tile's placed database (make tile-views).
TOP_VIEWS := $(TOP_DIR)/views
TOP_TILE_VIEWS ?= $(TILE_DIR)/views
TILE_VIEWS = $(TOP_TILE_VIEWS)/cps_tile.lef $(TOP_TILE_VIEWS)/cps_tile.slow.lib $(TOP_TILE_VIEWS)/cps_tile.fast.lib
TOP_SETUP = flow/cps_top/setup.tcl flow/cps_top/trunk.tcl flow/cps_top/repeaters.tcl constraints/cps_top.func.sdc \
	$(FLOW_COMMON) $(TILE_VIEWS)
TOP_ROUTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_TILE_VIEWS) MEMORY_LIBS="$(MEMORY_LIBS)" \
	MEMORY_LEFS="$(MEMORY_LEFS)" SDC=constraints/cps_top.func.sdc BUILD=$(TOP_DIR)
TOP_STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR) $(MEMORIES) $(TOP_TILE_VIEWS)
TOP_GDS_LIBS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_DIR)/cps_tile.gds

power-sources-top: signoff/cps_top.sources.toml

.PHONY: power-sources-top tile-views floorplan-top place-top cts-top groute-top route-top eco-top gds-top picture-top check-floorplan-top

tile-views: $(addprefix $(TOP_VIEWS)/cps_tile,.lef .slow.lib .typical.lib .fast.lib)
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
groute-top: $(TOP_DIR)/groute.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
gds-top: $(TOP_DIR)/cps_top.gds
picture-top: $(TOP_DIR)/cps_top.png

# early views of the tile from its placed database, one corner a session
$(TOP_VIEWS)/tile.hash: $(TILE_DIR)/place.def flow/cps_top/tile_views.tcl constraints/cps_tile.func.sdc
$(TOP_VIEWS)/tile.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(PLATFORM_DIR)

$(addprefix $(TOP_VIEWS)/cps_tile,.lef .slow.lib .typical.lib .fast.lib) &: $(TOP_VIEWS)/tile.hash
	@mkdir -p $(TOP_DIR)/logs
	for corner in slow typical fast; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS) CORNER=$$corner INPUT_DB=$(TILE_DIR)/place.odb \
	    SDC=constraints/cps_tile.func.sdc $(ROUTER_RUN) flow/cps_top/tile_views.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/tile_views_$$corner.log; \
	done

# floorplan and power grid
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v flow/cps_top/floorplan.tcl $(TOP_SETUP)
$(TOP_DIR)/floorplan.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.hash
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ROUTER_ENV) NETLIST=$(TOP_DIR)/synth.v $(ROUTER_RUN) flow/cps_top/floorplan.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/floorplan.log

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/floorplan.def flow/cps_top/pdn.tcl $(TOP_SETUP)
$(TOP_DIR)/pdn.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/pdn.odb $(TOP_DIR)/pdn.def $(TOP_DIR)/power_sources.toml $(TOP_DIR)/sources.VDD.csv $(TOP_DIR)/sources.VSS.csv &: $(TOP_DIR)/pdn.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/floorplan.odb $(ROUTER_RUN) flow/cps_top/pdn.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/pdn.log

# The feed points go to sign-off in a committed copy, which its configuration holds equal to the built one.
signoff/cps_top.sources.toml: $(TOP_DIR)/power_sources.toml
	cp $< $@

# placement, scan chains and setup repair
$(TOP_DIR)/place.hash: $(TOP_DIR)/pdn.def flow/cps_top/place.tcl flow/cps_top/trunk.tcl flow/cps_top/scan.tcl flow/cps_top/repeaters.tcl $(TOP_SETUP)
$(TOP_DIR)/place.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/pdn.odb $(ROUTER_RUN) flow/cps_top/place.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/place.log

# clock trunk and trees, setup and hold repair
$(TOP_DIR)/cts.hash: $(TOP_DIR)/place.def flow/cps_top/cts.tcl flow/cps_top/trunk.tcl $(TOP_SETUP)
$(TOP_DIR)/cts.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/place.odb $(ROUTER_RUN) flow/cps_top/cts.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/cts.log

# global route, with the strips' overflow, and repair on its parasitics
$(TOP_DIR)/groute.hash: $(TOP_DIR)/cts.def flow/cps_top/groute.tcl flow/cps_top/trunk.tcl $(TOP_SETUP)
$(TOP_DIR)/groute.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/groute.odb $(TOP_DIR)/groute.def &: $(TOP_DIR)/groute.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/cts.odb $(ROUTER_RUN) flow/cps_top/groute.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/groute.log

# detailed route, antennas and fill
$(TOP_DIR)/route.hash: $(TOP_DIR)/groute.def flow/cps_top/route.tcl $(TOP_SETUP)
$(TOP_DIR)/route.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/route.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/groute.odb $(ROUTER_RUN) flow/cps_top/route.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/route.log

# ECO on the routed top by extracted parasitics: the final database, netlist and parasitics of each corner
$(TOP_DIR)/eco.hash: $(TOP_DIR)/route.def flow/cps_top/eco.tcl $(TOP_SETUP)
$(TOP_DIR)/eco.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def $(TOP_DIR)/eco.v $(TOP_DIR)/eco.slow.spef $(TOP_DIR)/eco.fast.spef &: $(TOP_DIR)/eco.hash
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/route.odb $(ROUTER_RUN) flow/cps_top/eco.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/eco.log

# Hand-off views of the final top, one corner a session with the tile's view of that corner: with both loaded, the
# fast model would take the slow clock-to-output.
.PHONY: views-top

TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/cps_top,.lef .v .sdc .slow.lib .typical.lib .fast.lib .slow.spef \
	.typical.spef .fast.spef)

views-top: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/views.hash: $(TOP_DIR)/eco.def flow/cps_top/views.tcl constraints/cps_top.func.sdc \
	$(addprefix $(TOP_TILE_VIEWS)/cps_tile,.slow.lib .typical.lib .fast.lib)
$(TOP_VIEWS)/views.hash: STAGE_SETTINGS = $(TOP_STAGE_SETTINGS)

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/views.hash
	@mkdir -p $(TOP_VIEWS)/logs
	for corner in slow typical fast; do \
	    $(TOP_ROUTER_ENV) HANDOFF=$(TOP_VIEWS) CORNER=$$corner INPUT_DB=$(TOP_DIR)/eco.odb \
	    $(ROUTER_RUN) flow/cps_top/views.tcl 2>&1 | tee $(TOP_VIEWS)/logs/views_$$corner.log; \
	done

# GDS: the final DEF with the kit's cells and the tile's own GDS. The memories have no layout and stay black boxes.
$(TOP_DIR)/cps_top.gds: $(TOP_DIR)/eco.def flow/cps_top/stream.py $(TILE_DIR)/cps_tile.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ CELL_GDS="$(TOP_GDS_LIBS)" \
	BLOCK_LEFS="$(MEMORY_LEFS) $(TOP_TILE_VIEWS)/cps_tile.lef" BLACK_BOXES="$(MEMORIES)" \
	klayout -zz -r flow/cps_top/stream.py 2>&1 | tee $(TOP_DIR)/logs/gds.log

# The router draws no pictures, so the open OpenROAD draws the routed top from its DEF.
$(TOP_DIR)/cps_top.png: $(TOP_DIR)/eco.def flow/cps_top/picture.tcl $(TOP_TILE_VIEWS)/cps_tile.lef
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_TILE_VIEWS) MEMORY_LEFS="$(MEMORY_LEFS)" DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cps_top/picture.tcl

# the final top against the floorplan and scan targets
check-floorplan-top: $(TOP_DIR)/eco.def
	PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LEFS="$(MEMORY_LEFS)" TILE_LEF=$(TOP_TILE_VIEWS)/cps_tile.lef DEF=$< \
	FLOW=flow/cps_top LIMITS=signoff/cps_top.limits.toml \
	openroad -no_init -no_splash -exit signoff/scripts/check_floorplan_top.tcl

# The ECO's take-out step (collector delay buffers past the cap) acted on the final database with a lower cap, and a
# bad take-out that it must catch (tests/unit/eco_takeout.tcl). No routing; the log is the result.
.PHONY: test-eco-takeout

TAKEOUT_CAP = 20.0

test-eco-takeout: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco.slow.spef $(TOP_DIR)/eco.fast.spef
	@mkdir -p $(BUILD_DIR)/checks
	$(TOP_ROUTER_ENV) INPUT_DB=$(TOP_DIR)/eco.odb SPEF_SLOW=$(TOP_DIR)/eco.slow.spef SPEF_FAST=$(TOP_DIR)/eco.fast.spef \
	TAKEOUT_CAP=$(TAKEOUT_CAP) $(ROUTER_RUN) tests/unit/eco_takeout.tcl 2>&1 | tee $(BUILD_DIR)/checks/eco_takeout.log
