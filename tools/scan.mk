# Scan shift through every chain of the routed tile and top in poppy: make -f tools/scan.mk scan-tile scan-top

SIMULATOR ?= poppy
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SCAN_DIR ?= build/scan
SCAN_CELL_DIR ?= build/scan/cells
SCAN_LOG_DIR ?= build/own_checks
SCAN_THREADS ?= 4

SCAN_TILE_NETLIST ?= build/cps_tile/eco.v
SCAN_TOP_NETLIST ?= build/cps_top/eco.v
SCAN_MEMORIES := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

# Expected chain lengths, as the stitching in placement reported them. A top chain on clk ends in one tile's four
# chains in series.
SCAN_TILE_LENGTHS ?= $(shell sed -n 's/^scan chains: //p' build/cps_tile/logs/place.log 2>/dev/null | tail -n 1)
SCAN_TOP_LENGTHS ?= $(shell awk -v tile="$(SCAN_TILE_LENGTHS)" ' \
	BEGIN { count = split(tile, part, " "); for (i = 1; i <= count; i++) tile_flops += part[i]; chains = 0 } \
	/^scan chain [0-9]+: [0-9]+ flops, then / { \
		chain = $$3 + 0; size[chain] = $$4 + ($$NF ~ /u_tile$$/ ? tile_flops : 0); \
		if (chain >= chains) chains = chain + 1 } \
	END { for (i = 0; i < chains; i++) printf "%d ", size[i] }' build/cps_top/logs/place.log 2>/dev/null)

# The platform has RVT models only, so the LVT and SLVT cells get renamed copies outside the repository.
SCAN_KIT_CELLS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_CELLS := $(SCAN_KIT_CELLS) $(SCAN_CELL_DIR)/asap7_L.v $(SCAN_CELL_DIR)/asap7_SL.v

.PHONY: scan-tile scan-top

$(SCAN_CELL_DIR)/asap7_%.v: $(SCAN_KIT_CELLS)
	@mkdir -p $(@D)
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The tile netlist without fill and tap cells, which have no function
define scan_tile_netlist
	mkdir -p $(SCAN_DIR)/tile; \
	if [ -f $(SCAN_TILE_NETLIST) ]; then \
		grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(SCAN_TILE_NETLIST) \
			> $(SCAN_DIR)/tile/cps_tile.v || true; \
	else \
		rm -f $(SCAN_DIR)/tile/cps_tile.v; \
	fi
endef

# One level's run and verdict: $(1) level, $(2) chain lengths, $(3) scan flop count, $(4) netlists and models,
# $(5) defines. The run is unmeasured when the simulator stops before the bench's own verdict.
define scan_run
	mkdir -p $(SCAN_DIR)/$(1) $(SCAN_LOG_DIR); \
	start=$$(date +%s); \
	status=0; \
	/usr/bin/time -f 'memory %M kB' -o $(SCAN_DIR)/$(1)/time.txt \
		$(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
		--top scan_tb $(5) $(SCAN_CELLS) $(4) tb/scan_tb.sv \
		$$(echo $(2) | awk '{ for (i = 1; i <= NF; i++) printf "+length%d=%d ", i - 1, $$i }') +flops=$(3) \
		> $(SCAN_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^(PASS|FAIL) scan_shift ' $(SCAN_DIR)/$(1)/sim.log | tail -n 1 || true); \
	if [ -z "$$verdict" ]; then \
		verdict="FAIL scan_shift $(1) unmeasured"; \
	elif [ $$status -ne 0 ]; then \
		verdict="FAIL scan_shift $(1) exit $$status"; \
	fi; \
	{ \
		grep -E '^(chain [0-9]+ |scan flops:)' $(SCAN_DIR)/$(1)/sim.log || true; \
		echo "run $$seconds s, $$(tail -n 1 $(SCAN_DIR)/$(1)/time.txt), log $(SCAN_DIR)/$(1)/sim.log"; \
		echo "$$verdict"; \
	} > $(SCAN_LOG_DIR)/scan_$(1).log; \
	cat $(SCAN_LOG_DIR)/scan_$(1).log; \
	[ "$${verdict%% *}" = PASS ]
endef

scan-tile: $(SCAN_CELLS) tb/scan_tb.sv
	@$(scan_tile_netlist); \
	flops=$$(grep -c '^ *SDFH' $(SCAN_DIR)/tile/cps_tile.v 2>/dev/null || true); \
	$(call scan_run,tile,$(SCAN_TILE_LENGTHS),$${flops:-0},$(SCAN_DIR)/tile/cps_tile.v)

# The top reads the tile netlist for its eight tile instances and the memories' models for its SRAMs.
scan-top: $(SCAN_CELLS) $(SCAN_MEMORIES) tb/scan_tb.sv
	@$(scan_tile_netlist); \
	tile_flops=$$(grep -c '^ *SDFH' $(SCAN_DIR)/tile/cps_tile.v 2>/dev/null || true); \
	top_flops=$$(grep -c '^ *SDFH' $(SCAN_TOP_NETLIST) 2>/dev/null || true); \
	tiles=$$(grep -c '^ *cps_tile ' $(SCAN_TOP_NETLIST) 2>/dev/null || true); \
	flops=$$(( $${top_flops:-0} + $${tiles:-0} * $${tile_flops:-0} )); \
	$(call scan_run,top,$(SCAN_TOP_LENGTHS),$$flops,$(SCAN_DIR)/tile/cps_tile.v $(SCAN_TOP_NETLIST) \
		$(SCAN_MEMORIES),+define+SCAN_TOP)
