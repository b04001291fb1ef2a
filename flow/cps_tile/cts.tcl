# cps_tile clock tree from the clock gate, then setup and hold repair against it
source flow/cps_tile/setup.tcl
source flow/common/save.tcl
source flow/common/report.tcl

# The kit's value for clock wires is 51 ohm/um, while the tree is routed on M4 to M6 and M5 has 19.
set_wire_rc -clock -layer M5

# clock tree
# Every register but the wake-up register sits behind the tile's clock gate, whose output is the root of the
# register tree. The tree builder balances the ungated branch against it, so the wake-up register and the port
# registers share one latency. Skew is bounded, or the builder spends it on timing and the port registers drift
# from the mean arrival that the port budgets count from.
set gate [get_cells -filter "ref_name =~ ICG*" *]
set root [get_nets -of_objects [get_pins -of_objects $gate -filter {direction == output}]]
puts "clock gate [get_full_name $gate], root net [get_full_name $root]"

# The gate's enable is timed against the gate's own clock, some 200 ps ahead of the registers' clock, so every
# picosecond of tree below the gate is lost to it. An LVT gate of twice the drive has 8 ps less setup than the
# RTL's, and large LVT buffers alone build the tree some 70 ps shallower than the kit's full choice.
replace_cell $gate ICGx2_ASAP7_75t_L
set tree_buffers {}
foreach size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
    lappend tree_buffers ${size}_ASAP7_75t_L
}
clock_tree_synthesis -max_skew 25 -buf_list $tree_buffers
detailed_placement

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(BUILD)/reports/cts_skew.txt
report_stage cts_tree

# setup repair, SLVT allowed
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup
detailed_placement

# Hold is repaired with 6 ps in hand, since flat timing at the top reads a block's inner hold 4 to 6 ps worse.
estimate_parasitics -placement
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage cts
