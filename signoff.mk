# Every level from the checkout to GDS, then the sign-off command and the own checks: make signoff

SIGNOFF_DIR = $(BUILD_DIR)/signoff
OWN_DIR = $(BUILD_DIR)/own_checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: signoff signoff-tile signoff-top own-checks

# Each part runs even when an earlier one fails, since every failure is the next work; the last line counts them.
signoff:
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for part in signoff-tile signoff-top own-checks; do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part; then \
	        passed=$$((passed + 1)); echo "PASS  $$part"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$part"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# tile: to GDS and views, then the whole sign-off run (SIGNOFF OPEN leaves the pending items listed)
signoff-tile: gds-tile views-tile picture-tile
	signoff run signoff/cps_tile.toml -j 8 --out $(SIGNOFF_DIR)/cps_tile

# top: on the tile's views, to GDS, then its whole run, which also wants the tile's run above
signoff-top: gds-top views-top picture-top
	signoff run signoff/cps_top.toml -j 8 --out $(SIGNOFF_DIR)/cps_top

# targets that the sign-off command does not measure
# Every check runs, each in a make of its own with its log in OWN_DIR, even when an earlier one fails; each prints
# its verdict, and the target fails at the end if any did.
OWN_CHECKS := fanout stages vt-tile vt-top floorplan-tile floorplan-top xcheck scan-tile scan-top flat-timing

.PHONY: $(addprefix own-,$(OWN_CHECKS))

own-checks: eco-tile eco-top
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check > $(OWN_DIR)/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS  $$check"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$check"; \
	    fi; \
	    { grep -E '^(FAIL|PASS|fail)' $(OWN_DIR)/$$check.log || true; } | tail -n 5 | sed 's/^/      /'; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-fanout:
	$(CHECK_ENV) INPUT=$(TILE_DIR)/eco.odb $(ROUTER_RUN) signoff/scripts/check_fanout.tcl

own-stages:
	$(CHECK_ENV) INPUT=$(TILE_DIR)/eco.odb SPEF=$(TILE_DIR)/eco.spef $(ROUTER_RUN) signoff/scripts/check_stages.tcl

own-vt-tile:
	$(CHECK_ENV) INPUT=$(TILE_DIR)/eco.odb $(ROUTER_RUN) signoff/scripts/check_vt.tcl

own-vt-top:
	$(CHECK_ENV) INPUT=$(TOP_DIR)/eco.odb TOP=cps_top $(ROUTER_RUN) signoff/scripts/check_vt.tcl

own-floorplan-tile: check-floorplan-tile

own-floorplan-top: check-floorplan-top

own-xcheck:
	$(MAKE) --no-print-directory -f tools/xcheck.mk xcheck

own-scan-tile:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-tile

own-scan-top:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-top

own-flat-timing: flat-timing

# The top timed flat with every tile as its routed netlist and parasitics: setup at the slow corner, hold at the fast
# one, one session each. Both corners run, and the target fails if either does.
# OpenSTA times it, because the router holds some full adders' carry arcs 10 to 15 ps above its own delay calculation
# once the tiles' parasitics are read into the top (Tools, section Router).
FLAT_DIR = $(BUILD_DIR)/flat
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(TOP_DIR)/eco.v SDC=constraints/cps_top.func.sdc \
	TILE_NETLIST=$(TILE_VIEWS_DIR)/cps_tile.v MEMORY_LIBS="$(MEMORY_LIBS)"
STA = sta
FLAT_THREADS = 4
STA_RUN = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing

flat-timing: $(TOP_DIR)/eco.v $(TOP_DIR)/eco.slow.spef $(TOP_DIR)/eco.fast.spef $(TILE_VIEWS_DIR)/cps_tile.v \
	$(TILE_VIEWS_DIR)/cps_tile.slow.spef $(TILE_VIEWS_DIR)/cps_tile.fast.spef
	@mkdir -p $(OWN_DIR) $(FLAT_DIR)
	@failed=0; \
	for corner in slow fast; do \
	    $(FLAT_ENV) CORNER=$$corner SPEF=$(TOP_DIR)/eco.$$corner.spef \
	    TILE_SPEF=$(TILE_VIEWS_DIR)/cps_tile.$$corner.spef REPORT=$(FLAT_DIR)/flat_$$corner.txt \
	    $(STA_RUN) signoff/scripts/flat_timing.tcl > $(OWN_DIR)/flat_$$corner.log 2>&1 || failed=1; \
	    tail -n 1 $(OWN_DIR)/flat_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]
