# APB wait states and recovery of cps_top over clock phases, in poppy: make -f tools/bounds.mk bounds

SIMULATOR ?= poppy
VERILATOR ?= verilator

BOUNDS_DIR ?= build/bounds
BOUNDS_DESIGN := designs/cps_top.json
BOUNDS_TOP := handshake_bounds_tb
BOUNDS_BENCH := tb/handshake_bounds_tb.sv

# Plusargs for the bench, e.g. BOUNDS_ARGS='+phases=64 +ctrl_wait_bound=7'
BOUNDS_ARGS ?=

# RTL; memory and cell models from the bench's list, then this bench
BOUNDS_FILES := $(shell python3 -c 'import json; \
	design = json.load(open("$(BOUNDS_DESIGN)")); \
	models = [name for name in design["bench"]["files"] if not name.startswith("tb/" + design["bench"]["top"])]; \
	print(" ".join(design["files"] + models))') $(BOUNDS_BENCH)

# Verilator's error limit is raised, so that the run reaches its own verdict
VERILATOR_RUN_ARGS := +verilator+error+limit+100

.PHONY: bounds bounds-verilator

# Figures, checks and verdict of one run: $(1) log, $(2) start in ns, $(3) exit status
define bounds_verdict
	seconds=$$(( ($$(date +%s%N) - $(2)) / 1000000 )); \
	grep -E '^(bounds:|sweep:|trials:|FIGURE|case|over bound|timeout|early quad_ready|PASS|FAIL|BOUNDS)' $(1) || true; \
	printf 'run %d.%03d s, log %s\n' $$((seconds / 1000)) $$((seconds % 1000)) $(1); \
	if [ $(3) -eq 0 ] && grep -qx 'BOUNDS PASS' $(1) && ! grep -q '^FAIL' $(1); then \
		echo 'PASS bounds'; \
	else \
		echo "FAIL bounds (exit status $(3))"; \
		exit 1; \
	fi
endef

bounds: $(BOUNDS_FILES)
	@mkdir -p $(BOUNDS_DIR)
	@start=$$(date +%s%N); \
	status=0; \
	$(SIMULATOR) sim --timescale 1ns/1ps --cache $(BOUNDS_DIR)/cache --top $(BOUNDS_TOP) $(BOUNDS_FILES) \
		$(BOUNDS_ARGS) > $(BOUNDS_DIR)/bounds.log 2>&1 || status=$$?; \
	$(call bounds_verdict,$(BOUNDS_DIR)/bounds.log,$$start,$$status)

$(BOUNDS_DIR)/verilator/V$(BOUNDS_TOP): $(BOUNDS_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module $(BOUNDS_TOP) -Mdir $(@D) -j 8 $(BOUNDS_FILES) > $(@D)/build.log 2>&1

bounds-verilator: $(BOUNDS_DIR)/verilator/V$(BOUNDS_TOP)
	@start=$$(date +%s%N); \
	status=0; \
	$< $(BOUNDS_ARGS) $(VERILATOR_RUN_ARGS) > $(BOUNDS_DIR)/verilator/bounds.log 2>&1 || status=$$?; \
	$(call bounds_verdict,$(BOUNDS_DIR)/verilator/bounds.log,$$start,$$status)
