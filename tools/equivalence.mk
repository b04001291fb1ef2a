# Equivalence of the placed tile with its RTL, included after the Makefile's tile rules

EQUIVALENCE_DIR = $(TILE_DIR)/equivalence
EQUIVALENCE_WALL_SECONDS ?= 600

# slow libraries of every threshold voltage, since timing repair may pick any of them
EQUIVALENCE_FAMILIES = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT, \
	$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(EQUIVALENCE_FAMILIES))))

.PHONY: equivalence-tile

equivalence-tile: $(EQUIVALENCE_DIR)/equivalent

# The RTL ties scan_out low and the layout drives it from the chains, so it comes off both sides. The copy of the
# placed database loses its scan_out ports and its taps, and the database itself stays as it is.
define EQUIVALENCE_NETLIST_SCRIPT
read_db $(TILE_DIR)/place.odb
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$$port getName]]} {
        odb::dbBTerm_destroy $$port
    }
}
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $(EQUIVALENCE_DIR)/inputs/net.v
endef

$(EQUIVALENCE_DIR)/inputs:
	mkdir -p $@

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder of
# EQUIVALENCE_DIR with everything it reads in inputs/ below it.
$(EQUIVALENCE_DIR)/equivalent: $(TILE_DIR)/place.odb $(TILE_DIR)/synth.v $(TILE_RTL) tools/equivalence.yaml \
		tools/equivalence.mk | $(EQUIVALENCE_DIR)/inputs
	rm -rf $(EQUIVALENCE_DIR)/inputs/stages
	cp -r $(TILE_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	$(file >$(EQUIVALENCE_DIR)/netlist.tcl,$(EQUIVALENCE_NETLIST_SCRIPT))
	$(ROUTER_RUN) $(EQUIVALENCE_DIR)/netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	$(SYNTHESIS) ref --top cps_tile $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/inputs/ref.findings -o $(EQUIVALENCE_DIR)/inputs/ref.v $(TILE_RTL) \
	    > $(EQUIVALENCE_DIR)/ref.log 2>&1
	libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBS)); \
	sed -e 's/@TOP@/cps_tile/' -e 's/@CLOCKS@/clk/' -e 's/@WALL_SECONDS@/$(EQUIVALENCE_WALL_SECONDS)/' \
	    -e "s|@LIBERTY_FILES@|$${libraries%, }|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))"; \
	status=0; \
	$(EQUIVALENCE_RUN) job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || tail -n 20 run.log; \
	[ $$status -eq 0 ]
	touch $@
