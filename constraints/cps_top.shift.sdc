# cps_top, scan shift mode (ps, fF)

# shift clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every tile's clock gate open, so every register shifts on each edge.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, which stands in at every corner with 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# tester ports on clk
set clk_inputs [get_ports {quad_* prim_* scan_en test_mode} -filter "direction == input"]
set clk_outputs [get_ports {quad_ready prim_ready res_*}]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# tester ports on pclk
set_input_delay {*}$apb -max 3000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 3000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# scan chains: 0 to 7 on clk, 8 on pclk
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[7:0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7:0]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[7:0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7:0]}]
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# resets
# rst_n asserts asynchronously and only reaches the clk domain's reset synchronizer, which times its release. One clk
# period bounds the wire to it in place of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# No hold check on rst_n: its release is taken up by the synchronizer's two stages.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous like rst_n and reaches only the pclk domain's synchronizer, bounded by one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# No hold check on presetn, for the same reason as rst_n.
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# The tester runs both clocks without a fixed phase, and no chain mixes them. While the chains shift no crossing
# carries data, so one shift period is bound enough.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
# No hold check from clk to pclk: the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000
# No hold check from pclk to clk, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
