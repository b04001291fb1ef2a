# Every level from the checkout to GDS, then the sign-off command and the own checks: make signoff

SIGNOFF_DIR = $(BUILD_DIR)/signoff
OWN_DIR = $(BUILD_DIR)/own_checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: signoff signoff-tile signoff-top own-checks

# Each part runs even when an earlier one fails, since every failure is the next work; the last line counts them.
# Parts that read nothing of each other overlap: the top is built while the tile's run goes on, and the own checks
# run beside the top's run. The top's run waits for the tile's, whose report its power and levels checks read.
# Threads: the tile's run (6) beside the router (8), and the top's run (10) beside the own checks (at most 4).
# Each part's output goes to its log in OWN_DIR/parts.
PARTS_DIR = $(OWN_DIR)/parts
SIGNOFF_TILE_JOBS = 6
SIGNOFF_TOP_JOBS = 10
# make signoff SIGNOFF_FLAGS=--release applies the release bars: nothing may be open, and each level's figures must
# lie within 2% of runs/signoff.csv
SIGNOFF_FLAGS =

signoff:
	@mkdir -p $(PARTS_DIR)
	@rm -f $(PARTS_DIR)/*.status
	@run_part() { \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$1 > $(PARTS_DIR)/$$1.log 2>&1; \
	    then echo pass > $(PARTS_DIR)/$$1.status; else echo fail > $(PARTS_DIR)/$$1.status; fi; \
	    echo "$$(date -u +%H:%M) $$(cat $(PARTS_DIR)/$$1.status | tr a-z A-Z)  $$1"; tail -n 2 $(PARTS_DIR)/$$1.log; \
	}; \
	echo "$$(date -u +%H:%M) start"; \
	run_part build-tile; \
	run_part signoff-tile-run & tile=$$!; \
	run_part build-top; \
	wait $$tile; \
	run_part signoff-top-run & top=$$!; \
	run_part own-checks; \
	wait $$top; \
	passed=$$(cat $(PARTS_DIR)/*.status | grep -c pass || true); failed=$$(cat $(PARTS_DIR)/*.status | grep -c fail || true); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq 5 ]

.PHONY: build-tile build-top signoff-tile-run signoff-top-run

build-tile: gds-tile views-tile picture-tile

build-top: gds-top views-top picture-top

# the whole sign-off runs alone, on what the builds above left (SIGNOFF OPEN leaves the pending items listed)
signoff-tile-run:
	signoff run signoff/cps_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/cps_tile

signoff-top-run:
	signoff run signoff/cps_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/cps_top

# one level to GDS and views, then its whole run
signoff-tile: build-tile
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-tile-run

signoff-top: build-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-top-run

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

# make signoff on a fresh clone of the committed HEAD with an empty build folder: the clean run that the README's
# figures and a release come from. The clone stands beside this checkout, so that sign-off's lock check sees the same
# surroundings, and its build folder is a link into CLEAN_CACHE. The summary is signoff.summary in the clone.
CLEAN_ROOT ?= $(abspath ..)
CLEAN_CACHE ?= /var/cache/mildenhall-cps/clean

.PHONY: clean-signoff

clean-signoff:
	@commit=$$(git rev-parse --short HEAD); dir=$(CLEAN_ROOT)/mildenhall-cps-$$commit; cache=$(CLEAN_CACHE)/$$commit; \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	    echo "clean-signoff: the working tree has uncommitted changes, which the clean run would not see"; exit 1; fi; \
	rm -rf $$dir $$cache && mkdir -p $$cache && git clone -q --no-hardlinks . $$dir && ln -s $$cache $$dir/build && \
	cd $$dir && git checkout -q $$commit && \
	echo "clean run of $$commit in $$dir, SIGNOFF_FLAGS=$(SIGNOFF_FLAGS), started $$(date -u '+%F %H:%M')" | tee signoff.summary && \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" 2>&1 | tee -a signoff.summary; \
	status=$${PIPESTATUS[0]}; echo "ended $$(date -u '+%F %H:%M'), exit $$status" | tee -a signoff.summary; exit $$status
