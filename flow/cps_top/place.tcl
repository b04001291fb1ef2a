# cps_top placement of the top's own cells around the fixed tiles and memories, with design rule repair and a
# timing report at the slow corner
source flow/cps_top/setup.tcl
source flow/cps_top/trunk.tcl
source flow/common/save.tcl

set reports $::env(BUILD)/reports
file mkdir $reports

# port buffers
# buffer_ports passes over the inputs under case analysis, so those get theirs by hand.
buffer_ports
foreach port [get_ports {scan_en test_mode}] {
    set name [get_name $port]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] -buffer_name ${name}_port -net_name ${name}_buffered
}

# global placement
# The cells fill about a twentieth of the free rows, so a high target density keeps each group close to its pins.
keep_trunk_band
global_placement -timing_driven -routability_driven -density 0.70

# slew, capacitance and fan-out
# Without -case_ports the scan enable, held by case analysis, would keep every scan flop as its load.
estimate_parasitics -placement
repair_design -case_ports

# legal placement
detailed_placement
check_placement

# placed timing, before timing repair
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} > $reports/place_setup.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/place_electrical.txt
report_worst_slack -max
report_tns -max
report_design_area
report_cell_usage > $reports/place_cells.txt

save_stage place
