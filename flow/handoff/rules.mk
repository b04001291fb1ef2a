# Hand-off of both levels to chip integration, one folder a level under build/handoff: make handoff
# Included by the Makefile after the tile's and the top's rules.

HANDOFF_DIR = $(BUILD_DIR)/handoff
# the sign-off runs that judged the layouts handed off, as runs/ names them (top-13 is a partial run)
HANDOFF_TILE_RUN ?= tile-08
HANDOFF_TOP_RUN ?= top-13
HANDOFF_SCRIPTS = flow/handoff/handoff.tcl flow/handoff/liberty_conditions.py flow/handoff/manifest.py
HANDOFF_CORNERS = slow:SS typical:TT fast:FF

.PHONY: handoff handoff-tile handoff-top

handoff: handoff-tile handoff-top
handoff-tile: $(HANDOFF_DIR)/cps_tile/manifest.tsv
handoff-top: $(HANDOFF_DIR)/cps_top/manifest.tsv

# copies of a level's GDS, LEF and parasitics, its timing models with named operating conditions, and its
# constraints of both modes with its netlists; then the manifest
# $(1) level, $(2) views folder, $(3) GDS, $(4) final database, $(5) libraries besides the kit's, $(6) run
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(3) $(2)/$(1).lef $(HANDOFF_DIR)/$(1)/
	for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair##*:}; \
	    cp $(2)/$(1).$$corner.spef $(HANDOFF_DIR)/$(1)/; \
	    python3 flow/handoff/liberty_conditions.py $(2)/$(1).$$corner.lib $(HANDOFF_DIR)/$(1)/$(1).$$corner.lib \
	        --name $$name; \
	done
	for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(HANDOFF_DIR)/$(1) LEVEL=$(1) MODE=$$mode INPUT_DB=$(4) \
	    SPEF=$(2)/$(1).slow.spef SDC=constraints/$(1).$$mode.sdc BLOCK_LIBS="$(5)" \
	    $(ROUTER_RUN) flow/handoff/handoff.tcl > $(HANDOFF_DIR)/$(1)/logs/handoff_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/handoff_$$mode.log; exit 1; }; \
	done
	python3 flow/handoff/manifest.py $(HANDOFF_DIR)/$(1) --run $(6)
endef

$(HANDOFF_DIR)/cps_tile/manifest.tsv: $(TILE_DIR)/cps_tile.gds $(TILE_DIR)/eco.odb $(TILE_VIEW_FILES) \
	constraints/cps_tile.func.sdc constraints/cps_tile.shift.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_level,cps_tile,$(TILE_VIEWS_DIR),$(TILE_DIR)/cps_tile.gds,$(TILE_DIR)/eco.odb,,$(HANDOFF_TILE_RUN))

$(HANDOFF_DIR)/cps_top/manifest.tsv: $(TOP_DIR)/cps_top.gds $(TOP_DIR)/eco.odb $(TOP_VIEW_FILES) \
	constraints/cps_top.func.sdc constraints/cps_top.shift.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_level,cps_top,$(TOP_VIEWS),$(TOP_DIR)/cps_top.gds,$(TOP_DIR)/eco.odb,$(MEMORY_LIBS) \
	    $(TOP_TILE_VIEWS)/cps_tile.slow.lib,$(HANDOFF_TOP_RUN))

# The hand-off read back as chip integration would (signoff/scripts/handoff_read.tcl): LEF and Liberty pins and
# layers, each mode's SDC against the netlist, and each corner's model against the routed netlist's own port
# timing. The bars on the model are the specification's (Hand-off views, section Port timing of the models).
HANDOFF_CHECK_DIR = $(BUILD_DIR)/handoff/check
HANDOFF_OPTIMISM = 2
HANDOFF_PESSIMISM = 15
HANDOFF_READ = $(ROUTER_RUN) signoff/scripts/handoff_read.tcl
HANDOFF_SHOW = tr_ quad_ready prim_ready res_

.PHONY: handoff-check handoff-check-tile handoff-check-top handoff-check-damaged

handoff-check:
	@passed=0; failed=0; \
	for level in tile top; do \
	    if $(MAKE) --no-print-directory handoff-check-$$level > $(HANDOFF_CHECK_DIR)-$$level.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS  handoff-check-$$level"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  handoff-check-$$level"; \
	    fi; \
	    { grep -E '^(FAIL|note)' $(HANDOFF_CHECK_DIR)-$$level.log || true; } | sed 's/^/      /'; \
	done; \
	echo "hand-off read back: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(1) level, $(2) hand-off folder, $(3) LEFs and $(4) libraries of the blocks inside, $(5) check folder
define handoff_read_level
	rm -rf $(5)
	mkdir -p $(5)
	python3 signoff/scripts/handoff_wrapper.py $(2)/$(1).v $(1) $(5)/wrapper.v
	@status=0; \
	read_env="PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) HANDOFF=$(2)"; \
	for session in views:- sdc:func sdc:shift; do \
	    kind=$${session%%:*}; mode=$${session##*:}; log=$(5)/$$kind$${mode#-}.log; \
	    env $$read_env BLOCK_LEFS="$(3)" BLOCK_LIBS="$(4)" KIND=$$kind MODE=$$mode $(HANDOFF_READ) > $$log 2>&1 \
	        || status=1; \
	    grep -E '^(ok|FAIL|handoff_read)' $$log || status=1; \
	done; \
	for corner in slow fast; do \
	    libs="$(subst .slow.lib,.$$corner.lib,$(4))"; \
	    for kind in netlist model; do \
	        env $$read_env BLOCK_LEFS="$(3)" BLOCK_LIBS="$$libs" KIND=$$kind CORNER=$$corner \
	            WRAPPER=$(5)/wrapper.v PORTS=$(5)/$$kind.$$corner.tsv $(HANDOFF_READ) > $(5)/$$kind.$$corner.log 2>&1 \
	            || status=1; \
	        grep -E '^(FAIL|ports)' $(5)/$$kind.$$corner.log || true; \
	    done; \
	    python3 signoff/scripts/compare_ports.py $(5)/netlist.$$corner.tsv $(5)/model.$$corner.tsv \
	        --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) --label "$(1) $$corner" \
	        --show $(HANDOFF_SHOW) || status=1; \
	done; \
	exit $$status
endef

handoff-check-tile: $(HANDOFF_DIR)/cps_tile/manifest.tsv
	$(call handoff_read_level,cps_tile,$(HANDOFF_DIR)/cps_tile,,,$(HANDOFF_CHECK_DIR)/cps_tile)

handoff-check-top: $(HANDOFF_DIR)/cps_top/manifest.tsv
	$(call handoff_read_level,cps_top,$(HANDOFF_DIR)/cps_top,$(MEMORY_LEFS) $(TOP_TILE_VIEWS)/cps_tile.lef,\
	    $(MEMORY_LIBS) $(TOP_TILE_VIEWS)/cps_tile.slow.lib,$(HANDOFF_CHECK_DIR)/cps_top)

# The read-back on damaged copies of the tile's hand-off must fail: one pin taken out of the LEF, one port of the
# functional SDC renamed, and the slow model's setup arcs of bc_sel made 30 ps easier, each in a copy of its own.
# The target passes only if each damage is caught.
DAMAGED_DIR = $(HANDOFF_CHECK_DIR)/damaged
handoff-check-damaged: handoff-check-tile
	rm -rf $(DAMAGED_DIR)
	for damage in lef sdc model; do \
	    mkdir -p $(DAMAGED_DIR)/$$damage; \
	    cp $(HANDOFF_DIR)/cps_tile/cps_tile.* $(DAMAGED_DIR)/$$damage/; \
	    python3 signoff/scripts/damage_handoff.py $(DAMAGED_DIR)/$$damage cps_tile $$damage; \
	done
	@caught=0; \
	read_env="PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=cps_tile"; \
	for session in lef:views sdc:sdc; do \
	    damage=$${session%%:*}; kind=$${session##*:}; \
	    if env $$read_env HANDOFF=$(DAMAGED_DIR)/$$damage KIND=$$kind MODE=func $(HANDOFF_READ) \
	        > $(DAMAGED_DIR)/$$damage.log 2>&1; then \
	        echo "MISSED the damaged $$damage"; \
	    else \
	        caught=$$((caught + 1)); grep -E '^FAIL' $(DAMAGED_DIR)/$$damage.log | head -n 3; \
	    fi; \
	done; \
	env $$read_env HANDOFF=$(DAMAGED_DIR)/model KIND=model CORNER=slow WRAPPER=$(HANDOFF_CHECK_DIR)/cps_tile/wrapper.v \
	    PORTS=$(DAMAGED_DIR)/model.slow.tsv $(HANDOFF_READ) > $(DAMAGED_DIR)/model.slow.log 2>&1; \
	if python3 signoff/scripts/compare_ports.py $(HANDOFF_CHECK_DIR)/cps_tile/netlist.slow.tsv \
	    $(DAMAGED_DIR)/model.slow.tsv --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	    --label "damaged cps_tile slow" > $(DAMAGED_DIR)/model.log 2>&1; then \
	    echo "MISSED the damaged model"; \
	else \
	    caught=$$((caught + 1)); grep -E '^FAIL' $(DAMAGED_DIR)/model.log | head -n 3; \
	fi; \
	echo "damaged hand-off: $$caught of 3 damages caught"; \
	[ $$caught -eq 3 ]
