# Views, design and constraints of cps_top, read at the start of every stage
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)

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

# memories: one typical view for both corners, derated in the constraints
foreach library $::env(MEMORY_LIBS) {
    read_liberty -corner slow $library
    read_liberty -corner fast $library
}

# tile: the early views written from its database
read_liberty -corner slow $views/cps_tile.slow.lib
read_liberty -corner fast $views/cps_tile.fast.lib

# design: the netlist for the floorplan, the last stage's database after it
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MEMORY_LEFS) {
        read_lef $lef
    }
    read_lef $views/cps_tile.lef
    read_verilog $::env(NETLIST)
    link_design cps_top
}

# Scan enable and test mode are live inputs in the flow, where the functional mode holds them by case analysis.
# Repair then sees the shift paths as well, so the chains get hold repair and the scan enable a buffer tree. Both
# settle long before any capture, held in the functional mode and given 7 ns in the shift mode, so only their hold
# is timed here, and so are the links into the scan flops, which the functional mode does not time. The links into
# the tiles' first chains stay timed at the clock's period: the tiles' views time them in every mode, and the
# last link into a far tile spans some 450 um. Stages after the clock tree set ::clock_tree_built first, so that
# port budgets count from the mean clock arrival.
proc read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay {*}$::outside 0 [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set links [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
    if {[llength $links] > 0} {
        set_false_path -setup -to $links
    }
}
read_constraints

# wire values of the kit
source $platform/setRC.tcl

# Flops with Q stay out, as in synthesis, and no clock gate is added. The floorplan swaps every flop for a scan flop,
# so repair may size the scan flops. SLVT waits for the repairs on routes, whose stages lift the second bar and set
# the first again: allowed at placement, repair made 40% of the cells SLVT against a cap of 35%.
set barred_cells {DFFHQx4_* DFFLQx4_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL
