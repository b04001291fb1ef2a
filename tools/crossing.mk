# Reset faults of the clk/pclk crossing of cps_top in poppy: make -f tools/crossing.mk crossing

SIMULATOR ?= poppy

CROSSING_DIR ?= build/crossing
CROSSING_DESIGN := designs/cps_top.json
CROSSING_TOP := crossing_tb

# RTL from CROSSING_RTL (a copy may stand in for rtl/), the memory and cell models of the design's bench, then
# this bench
CROSSING_RTL ?= rtl
CROSSING_FILES := $(shell python3 -c 'import json, sys; \
	design = json.load(open("$(CROSSING_DESIGN)")); \
	rtl = [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	models = [name for name in design["bench"]["files"] if not name.startswith("tb/" + design["bench"]["top"])]; \
	print(" ".join(rtl + models))' $(CROSSING_RTL)) tb/crossing_tb.sv

# presetn falls PHASE tenths of a pclk cycle after the command's setup edge; one power-up per seed
CROSSING_PHASES ?= $(shell seq 20 60)
CROSSING_SEEDS ?= $(shell seq 1 16)
CROSSING_LOGS = $(CROSSING_DIR)/$(notdir $(abspath $(CROSSING_RTL)))
CROSSING_RANDOM_START = --two-state-module cps_top --two-state=random:

.PHONY: crossing

# One run a case: the bench's verdict line, or the exit status when the log has none
crossing: $(CROSSING_FILES)
	@mkdir -p $(CROSSING_LOGS)
	@start=$$(date +%s); passed=0; failed=0; \
	run() { \
		name=$$1; shift; status=0; \
		$(SIMULATOR) sim --timescale 1ns/1ps --cache $(CROSSING_DIR)/cache --top $(CROSSING_TOP) $(CROSSING_FILES) \
			"$$@" > $(CROSSING_LOGS)/$$name.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ] && grep -qx 'CROSSING PASS' $(CROSSING_LOGS)/$$name.log; then \
			passed=$$((passed + 1)); \
			grep -E '^PASS ' $(CROSSING_LOGS)/$$name.log; \
		else \
			failed=$$((failed + 1)); \
			grep -E '^FAIL ' $(CROSSING_LOGS)/$$name.log || echo "FAIL $$name: exit status $$status, no verdict"; \
		fi; \
	}; \
	for phase in $(CROSSING_PHASES); do \
		run commit_phase$$phase +case=commit +phase=$$phase; \
		run read_phase$$phase +case=read +phase=$$phase; \
	done; \
	for case in power_clocks power_stopped; do \
		for seed in $(CROSSING_SEEDS); do \
			run $${case}_seed$$seed +case=$$case +label=_seed$$seed $(CROSSING_RANDOM_START)$$seed; \
		done; \
		run $${case}_xstart +case=$$case +label=_xstart; \
	done; \
	echo "RTL $(CROSSING_RTL), logs $(CROSSING_LOGS), $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
