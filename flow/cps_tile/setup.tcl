# Views, design and constraints of cps_tile, read at the start of every stage
set platform $::env(PLATFORM_DIR)

# corners: slow for setup, fast for hold
define_corners slow fast
set families {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib} {SIMPLE 211120 .lib.gz}}
foreach vt {RVT LVT SLVT} {
    foreach family $families {
        lassign $family name date suffix
        read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}${suffix}
        read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_FF_nldm_${date}${suffix}
    }
}

# design: the netlist for the floorplan, the last stage's database after it
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_verilog $::env(NETLIST)
    link_design cps_tile
}

# The flow times scan enable and test mode as live inputs, not by the mode's case analysis, so that repair sees the
# shift paths too: the chains get their hold repair and the scan enable its buffer tree. Both count from the
# registers' mean clock arrival, as in the shift mode. Stages after the clock tree set ::clock_tree_built first.
proc read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay {*}$::outside 0 [get_ports {scan_en test_mode}]
}
read_constraints

# Extracted parasitics for both corners, which the kit's one set of rules serves. The constraints are read in
# between, since the port budgets count from the extracted tree's mean arrival, and the parasitics again after
# them, since a load that is set after the parasitics is timed wrongly until they are read again.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_constraints
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# wire values of the kit
source $platform/setRC.tcl

# Flops with Q and the scan flops stay out, as in synthesis, and no clock gate is added. SLVT waits for timing repair,
# whose stages lift the second bar and set the first again.
set barred_cells {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL
