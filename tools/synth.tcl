# Synthesis of one level at the slow corner, from the settings that the Makefile passes in the environment
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# slow corner, RVT then LVT: SLVT is left to timing repair in layout
foreach vt {RVT LVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                    SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
    }
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}

# wires of the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Flops with Q (DFFHQx4, DFFLQx4) have no scan twin, so every register maps to a DFFHQN that layout swaps for SDFH.
# Scan flops come only from that swap, and the small xp cells are left out as in the kit's flow.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set_reset_inputs $::env(RESET_INPUTS)

# Duplicated pipeline registers are part of the design, so every register stays as written and keeps its polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each tile's result OR stage is placed under that tile in the south strip, so it stays a module of its own.
if {$design eq "cps_top"} {
    set_keep_hierarchy cps_result_or
}

# sources, with the hardened tile and the memories as black boxes
set options {}
foreach module $::env(BLACK_BOXES) {
    lappend options -blackbox $module
}
read_rtl -top $design {*}$options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so no estimated tree delay goes on the port paths.
set_clock_latency 0 [all_clocks]

# The inner stages beside the netlist guide the equivalence check of every later netlist of this run.
synthesize -effort high -stages [file dirname $::env(NETLIST)]/stages

report_results
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(REPORTS)/synth_paths.txt
write_register_record $::env(REPORTS)/synth_registers.tsv
write_netlist $::env(NETLIST)
