# Four-state run of cps_top after reset in poppy: make -f tools/xcheck.mk xcheck

SIMULATOR ?= poppy

XCHECK_DIR ?= build/xcheck
XCHECK_DESIGN := designs/cps_top.json
XCHECK_TOP := xcheck_tb

# RTL may be read from a copy (XCHECK_RTL); memory and cell models from the bench's list, then this bench
XCHECK_RTL ?= rtl
XCHECK_FILES := $(shell python3 -c 'import json, sys; \
	design = json.load(open("$(XCHECK_DESIGN)")); \
	rtl = [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	models = [name for name in design["bench"]["files"] if not name.startswith("tb/" + design["bench"]["top"])]; \
	print(" ".join(rtl + models))' $(XCHECK_RTL)) tb/xcheck_tb.sv

.PHONY: xcheck

xcheck: $(XCHECK_FILES)
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	$(SIMULATOR) sim --timescale 1ns/1ps --cache $(XCHECK_DIR)/cache --top $(XCHECK_TOP) $(XCHECK_FILES) \
		> $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	grep -E '^(unknown|failed|xcheck:)' $(XCHECK_DIR)/xcheck.log || true; \
	figure=$$(sed -n 's/^xcheck: .* \([0-9]*\) unknown output values$$/\1/p' $(XCHECK_DIR)/xcheck.log); \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
		echo "PASS xcheck $$figure"; \
	else \
		echo "log $(XCHECK_DIR)/xcheck.log"; \
		echo "FAIL xcheck $${figure:-unmeasured}"; \
		exit 1; \
	fi
