# Testbench runs of cps_top in poppy and in Verilator

SIMULATOR ?= poppy
VERILATOR ?= verilator

BENCH_RUNS := workload collide sparse tables reset_clk reset_apb reset_both apb_errors special random
BENCH_PERIOD_NS ?= 0.833
BENCH_DIR := build/bench
BENCH_DESIGN := designs/cps_top.json
BENCH_TOP := cps_tb

# RTL, macro and cell models, then the bench, in the order of the design's JSON
BENCH_FILES := $(shell python3 -c 'import json; design = json.load(open("$(BENCH_DESIGN)")); print(" ".join(design["files"] + design["bench"]["files"]))')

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
	$(call bench_same_latency,$(BENCH_DIR)/poppy)

bench-%: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@start=$$(date +%s%N); \
	status=0; \
	$(SIMULATOR) sim --timescale 1ns/1ps --cache $(BENCH_DIR)/poppy/cache --top $(BENCH_TOP) $(BENCH_FILES) \
		+test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$*.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/poppy/$*.log,$$start,$$status)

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
