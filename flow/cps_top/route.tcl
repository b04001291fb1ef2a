# cps_top detailed route on M2 to M7, antennas and fill
set ::clock_tree_built 1
source flow/cps_top/setup.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set platform $::env(PLATFORM_DIR)
set reports $::env(BUILD)/reports
set_propagated_clock [all_clocks]

# detailed route
# M8 and M9 carry only power, so no signal goes above M7.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/route_antennas.txt

# fill and supplies
# Each gap takes fill of its neighbours' threshold voltage, so every flavour's fill is offered.
set fill {}
foreach flavour {R L SL} {
    lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
global_connect
check_placement

# The router's patches are dropped by extraction, so the layout is written first.
save_stage route

# routed timing, by extracted parasitics: the kit has one set of rules for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/route.spef
}
report_stage route
