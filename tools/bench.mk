# Testbench runs of cps_top in poppy and in Verilator

SIMULATOR ?= poppy
VERILATOR ?= verilator

BENCH_RUNS := workload collide sparse tables reset_clk reset_apb reset_both apb_errors special random
BENCH_PERIOD_NS ?= 0.833
BENCH_DIR := build/bench
BENCH_DESIGN := designs/cps_top.json
BENCH_TOP := cps_tb

# RTL from BENCH_RTL (a copy may stand in for rtl/), then the macro and cell models and the bench, in the order of
# the design's JSON; poppy's logs go to BENCH_LOGS
BENCH_RTL ?= rtl
BENCH_LOGS ?= $(BENCH_DIR)/poppy
BENCH_FILES := $(shell python3 -c 'import json, sys; design = json.load(open("$(BENCH_DESIGN)")); \
	rtl = [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	print(" ".join(rtl + design["bench"]["files"]))' $(BENCH_RTL))

# Verilator stops at its first $error unless told otherwise, so raise the limit to see every miss
VERILATOR_RUN_ARGS := +verilator+error+limit+100

.PHONY: bench bench-verilator

# verdict and time of one run: $(1) log, $(2) start in ns, $(3) exit status
define bench_verdict
	seconds=$$(( ($$(date +%s%N) - $(2)) / 1000000 )); \
	if [ $(3) -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-12s %-9s %s %d.%03d s\n' $* $(notdir $(patsubst %/,%,$(dir $(1)))) $$verdict $$((seconds / 1000)) $$((seconds % 1000)); \
	[ $$verdict = PASS ]
endef

# every quad has one latency, in every run
define bench_same_latency
	@latencies=$$(grep -h '^FIGURE latency_cycles' $(addprefix $(1)/,$(addsuffix .log,$(BENCH_RUNS))) | sort -u); \
	echo "$$latencies"; \
	[ $$(echo "$$latencies" | wc -l) -eq 1 ]
endef

# poppy: make bench, or make bench-RUN
bench: $(addprefix bench-,$(BENCH_RUNS))
	$(call bench_same_latency,$(BENCH_LOGS))

bench-%: $(BENCH_FILES)
	@mkdir -p $(BENCH_LOGS)
	@start=$$(date +%s%N); \
	status=0; \
	$(SIMULATOR) sim --timescale 1ns/1ps --cache $(BENCH_LOGS)/cache --top $(BENCH_TOP) $(BENCH_FILES) \
		+test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOGS)/$*.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_LOGS)/$*.log,$$start,$$status)

# The ten runs in poppy at SEARCH_WIDTH = 64, the package parameter's other supported value, with the same case
# files: make bench-search64. The sample search's blocks g_direct, g_whole and g_last_join elaborate only at 64, so
# the built design (32) and every other run leave them out. The RTL is a copy of rtl/ in SEARCH64_DIR that differs
# in the parameter's line and, where SEARCH64_EDIT (a sed script for the file SEARCH64_EDIT_FILE) is given, in the
# lines it edits; search64-rtl fails on any other difference, or when the parameter's line or the edit matches
# nothing.
SEARCH64_DIR ?= $(BENCH_DIR)/search64
SEARCH64_EDIT ?=
SEARCH64_EDIT_FILE ?=

.PHONY: bench-search64 search64-rtl

search64-rtl:
	@rm -rf $(SEARCH64_DIR)/rtl
	@mkdir -p $(SEARCH64_DIR)
	@cp -r rtl $(SEARCH64_DIR)/rtl
	@sed -i 's/^  localparam int SEARCH_WIDTH = 32;$$/  localparam int SEARCH_WIDTH = 64;/' $(SEARCH64_DIR)/rtl/cps_pkg.sv
	@$(if $(SEARCH64_EDIT),sed -i '$(SEARCH64_EDIT)' $(SEARCH64_DIR)/rtl/$(SEARCH64_EDIT_FILE))
	@diff -r rtl $(SEARCH64_DIR)/rtl > $(SEARCH64_DIR)/rtl.diff || [ $$? -eq 1 ]; \
	width=$$(grep -c '^> *localparam int SEARCH_WIDTH = 64;$$' $(SEARCH64_DIR)/rtl.diff || true); \
	added=$$(grep -c '^>' $(SEARCH64_DIR)/rtl.diff || true); \
	removed=$$(grep -c '^<' $(SEARCH64_DIR)/rtl.diff || true); \
	edits=$(if $(SEARCH64_EDIT),1,0); \
	echo "search64 copy in $(SEARCH64_DIR)/rtl: $$added lines changed, SEARCH_WIDTH = 64 in $$width, $$edits edits asked"; \
	if [ $$width -ne 1 ] || [ $$added -ne $$((1 + edits)) ] || [ $$removed -ne $$((1 + edits)) ]; then \
		echo "search64-rtl: the copy does not differ from rtl/ as asked (see $(SEARCH64_DIR)/rtl.diff)"; exit 1; \
	fi

bench-search64: search64-rtl
	@$(MAKE) --no-print-directory -k -f tools/bench.mk bench BENCH_RTL=$(SEARCH64_DIR)/rtl BENCH_LOGS=$(SEARCH64_DIR)/poppy

# Verilator: make bench-verilator, or make bench-verilator-RUN
bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))
	$(call bench_same_latency,$(BENCH_DIR)/verilator)

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -Mdir $(@D) -j 8 $(BENCH_FILES) > $(@D)/build.log 2>&1

bench-verilator-%: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@start=$$(date +%s%N); \
	status=0; \
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) $(VERILATOR_RUN_ARGS) > $(BENCH_DIR)/verilator/$*.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log,$$start,$$status)
