# cps_tile routing: global and detailed route on M2 to M6, then fill
set ::clock_tree_built 1
source flow/cps_tile/setup.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set platform $::env(PLATFORM_DIR)
set reports $::env(BUILD)/reports
set_propagated_clock [all_clocks]

# global route
# M2 holds the cells' pin access and M3 the stubs of the north pins, so both keep more room in hand than the
# layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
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
write_verilog $::env(BUILD)/route.v

# routed timing, by extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/route.spef
read_parasitics $::env(BUILD)/route.spef
report_stage route
