# Checks of every landing: make ci

include tools/equivalence.mk

CI_DIR = $(BUILD_DIR)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# in this order, up to the first that fails
CI_STEPS := model cases unit-fp function-tile function-top search64 crossing place-tile check-floorplan-tile equivalence-tile \
	early-tile early-top $(if $(wildcard tests/unit/test_checks.sh),own-checks)

# Each step runs in a make of its own with its output in CI_DIR/logs, and only its verdict and time are printed.
# The last line counts the steps.
.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)/logs
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-$$step > $(CI_DIR)/logs/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-4s  %-22s %5d s\n' $$verdict $$step $$(($$(date +%s) - start)); \
	    if [ $$verdict = FAIL ]; then \
	        tail -n 40 $(CI_DIR)/logs/$$step.log; \
	        break; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# reference model and the generated bench cases
ci-model:
	python3 -m pytest -q tests/unit/test_model.py

ci-cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	untracked=$$(git ls-files --others --exclude-standard -- tests/cases); \
	if [ -n "$$untracked" ]; then echo "new files not in git: $$untracked"; exit 1; fi

ci-unit-fp:
	tests/unit/run_fp.sh

# design and testbench
ci-function-tile:
	signoff run signoff/cps_tile.toml -j 12 --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/cps_tile.function

ci-function-top:
	signoff run signoff/cps_top.toml -j 12 --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/cps_top.function

# The bench at SEARCH_WIDTH = 64 (tools/bench.mk), then its bad case: with the key array of the sample search's
# four-way join declared one part short, the copy must differ from rtl/ in two lines and a run must fail.
SEARCH64_BAD_FILE := cps_sample_search.sv
SEARCH64_BAD := s/\[JOINS-1:0\]\(\[KEY_BITS-1:0\]    key = srch_s2_key;\)/[JOINS-1:1]\1/

ci-search64:
	$(MAKE) --no-print-directory bench-search64 SEARCH64_DIR=$(CI_DIR)/search64
	@if $(MAKE) --no-print-directory bench-search64 SEARCH64_DIR=$(CI_DIR)/search64-bad \
	    SEARCH64_EDIT_FILE=$(SEARCH64_BAD_FILE) SEARCH64_EDIT='$(SEARCH64_BAD)' > $(CI_DIR)/search64-bad.log 2>&1; then \
	    cat $(CI_DIR)/search64-bad.log; echo "bad case: every run passed with the join's key array one part short"; \
	    exit 1; \
	fi; \
	grep '^search64 copy' $(CI_DIR)/search64-bad.log; \
	failed=$$(grep -cE '^[a-z_]+ +[a-z]+ +FAIL ' $(CI_DIR)/search64-bad.log || true); \
	if ! grep -q '^search64 copy in .*: 2 lines changed' $(CI_DIR)/search64-bad.log || [ "$$failed" -eq 0 ]; then \
	    cat $(CI_DIR)/search64-bad.log; echo "bad case: the edited copy was not made, or no run failed on it"; \
	    exit 1; \
	fi; \
	echo "bad case caught: $$failed of 10 runs fail with the join's key array one part short"

# resets in the clk/pclk crossing, and the APB wait and recovery bounds
ci-crossing:
	$(MAKE) --no-print-directory -f tools/crossing.mk crossing
	$(MAKE) --no-print-directory -f tools/bounds.mk bounds

# tile through global placement, its floorplan and scan targets, and its equivalence with the RTL
ci-place-tile: place-tile

ci-check-floorplan-tile:
	$(MAKE) --no-print-directory check-floorplan-tile TILE_CHECK_DEF=$(TILE_DIR)/place.def

ci-equivalence-tile: equivalence-tile

# Constraints and taps of each level. The top is not placed in CI, so its synthesized netlist stands in.
early_verdict = grep -E '^SIGNOFF (PASS|PARTIAL)' $(1)

ci-early-tile: $(TILE_DIR)/place.def
	mkdir -p $(CI_DIR)
	signoff run signoff/cps_tile.toml --early $< --out $(CI_DIR)/signoff/cps_tile.early | tee $(CI_DIR)/early_tile.txt
	$(call early_verdict,$(CI_DIR)/early_tile.txt)

# CI does not route the tile, so the top is judged on the tile's views from its placed database.
ci-early-top: $(TOP_DIR)/synth.v tile-views
	mkdir -p $(CI_DIR)/tile/views
	cp $(addprefix $(TOP_VIEWS)/cps_tile,.lef .slow.lib .typical.lib .fast.lib) $(CI_DIR)/tile/views/
	signoff run signoff/cps_top.toml --early $< -D tile=$(CI_DIR)/tile --out $(CI_DIR)/signoff/cps_top.early \
	    | tee $(CI_DIR)/early_top.txt
	$(call early_verdict,$(CI_DIR)/early_top.txt)

ci-own-checks:
	tests/unit/test_checks.sh
