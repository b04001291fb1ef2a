# cps_tile from placement to GDS, hand-off views and picture, included by the Makefile after its tile rules

TILE_VIEWS_DIR := $(TILE_DIR)/views
TILE_ROUTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/cps_tile.func.sdc BUILD=$(TILE_DIR)
TILE_GDS_LIBS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-tile route-tile eco-tile views-tile gds-tile picture-tile

cts-tile: $(TILE_DIR)/cts.odb
route-tile: $(TILE_DIR)/route.odb
eco-tile: $(TILE_DIR)/eco.odb
views-tile: $(TILE_VIEWS_DIR)/cps_tile.lef
gds-tile: $(TILE_DIR)/cps_tile.gds
picture-tile: $(TILE_DIR)/cps_tile.png

# clock tree, with setup and hold repair
$(TILE_DIR)/cts.hash: $(TILE_DIR)/place.odb flow/cps_tile/cts.tcl $(TILE_SETUP)
$(TILE_DIR)/cts.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

$(TILE_DIR)/cts.odb $(TILE_DIR)/cts.def &: $(TILE_DIR)/cts.hash
	$(TILE_ROUTER_ENV) INPUT_DB=$(TILE_DIR)/place.odb $(ROUTER_RUN) flow/cps_tile/cts.tcl 2>&1 \
	| tee $(TILE_DIR)/logs/cts.log

# global and detailed route, fill
$(TILE_DIR)/route.hash: $(TILE_DIR)/cts.odb flow/cps_tile/route.tcl $(TILE_SETUP)
$(TILE_DIR)/route.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

$(TILE_DIR)/route.odb $(TILE_DIR)/route.def $(TILE_DIR)/route.v &: $(TILE_DIR)/route.hash
	$(TILE_ROUTER_ENV) INPUT_DB=$(TILE_DIR)/cts.odb $(ROUTER_RUN) flow/cps_tile/route.tcl 2>&1 \
	| tee $(TILE_DIR)/logs/route.log

# last repairs on the routed tile, by extracted parasitics
$(TILE_DIR)/eco.hash: $(TILE_DIR)/route.odb flow/cps_tile/eco.tcl $(TILE_SETUP)
$(TILE_DIR)/eco.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

$(TILE_DIR)/eco.odb $(TILE_DIR)/eco.def $(TILE_DIR)/eco.v &: $(TILE_DIR)/eco.hash
	$(TILE_ROUTER_ENV) INPUT_DB=$(TILE_DIR)/route.odb $(ROUTER_RUN) flow/cps_tile/eco.tcl 2>&1 \
	| tee $(TILE_DIR)/logs/eco.log

# Hand-off views of the final tile, one corner a session: with both loaded, the fast model would take the slow
# clock-to-output.
$(TILE_VIEWS_DIR)/views.hash: $(TILE_DIR)/eco.odb flow/cps_tile/views.tcl constraints/cps_tile.func.sdc
$(TILE_VIEWS_DIR)/views.hash: STAGE_SETTINGS = $(ROUTER_RUN) $(ROUTER_VERSION) $(PLATFORM_DIR)

TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS_DIR)/cps_tile,.lef .v .sdc .slow.lib .typical.lib .fast.lib .slow.spef \
	.typical.spef .fast.spef)
$(TILE_VIEW_FILES) &: $(TILE_VIEWS_DIR)/views.hash
	for corner in slow typical fast; do \
	    $(TILE_ROUTER_ENV) VIEWS=$(TILE_VIEWS_DIR) CORNER=$$corner INPUT_DB=$(TILE_DIR)/eco.odb \
	    $(ROUTER_RUN) flow/cps_tile/views.tcl 2>&1 | tee $(TILE_DIR)/logs/views_$$corner.log; \
	done

# GDS: the final DEF with the kit's cell layouts, merged by KLayout
$(TILE_DIR)/cps_tile.gds: $(TILE_DIR)/eco.def flow/common/stream.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ CELL_GDS="$(TILE_GDS_LIBS)" \
	klayout -zz -r flow/common/stream.py 2>&1 | tee $(TILE_DIR)/logs/gds.log

# The router draws no pictures, so the open OpenROAD draws the routed tile from its DEF.
$(TILE_DIR)/cps_tile.png: $(TILE_DIR)/eco.def flow/cps_tile/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cps_tile/picture.tcl
