# cps_top, functional mode (ps, fF)

# compute clock, 1.2 GHz
create_clock -name clk -period 833 [get_ports clk]

# APB clock, 200 MHz
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# With test_mode low each tile's clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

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

# rasterizer, north edge
set_input_delay {*}$outside -max 375 [get_ports {quad_* prim_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {quad_* prim_*} -filter "direction == input"]
set_output_delay {*}$outside -max 375 [get_ports {quad_ready prim_ready}]
set_output_delay {*}$outside -min 0 [get_ports {quad_ready prim_ready}]

# shader dispatcher, south edge
set_output_delay {*}$outside -max 333 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# APB, west edge
set_input_delay {*}$apb -max 2000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 2000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# scan ports, on their chains' clocks: 0 to 7 on clk, 8 on pclk
set_input_delay {*}$outside -max 375 [get_ports {scan_in[7:0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7:0]}]
set_output_delay {*}$outside -max 333 [get_ports {scan_out[7:0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7:0]}]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# With scan_en held low no register takes what scan_in carries, so only its hold is checked here. The shift mode
# times its setup.
set_false_path -setup -from [get_ports scan_in*]
# scan_out shows the chains' last registers, which carry no functional data, and the far tiles' chains end some 700 um
# away. Only its hold is checked here; the shift mode times its setup.
set_false_path -setup -to [get_ports scan_out*]

# resets
# rst_n asserts asynchronously and only reaches the clk domain's reset synchronizer, which times its release. One clk
# period bounds the wire to it in place of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 833
# No hold check on rst_n: its release is taken up by the synchronizer's two stages.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous like rst_n and reaches only the pclk domain's synchronizer, bounded by one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 5000
# No hold check on presetn, for the same reason as rst_n.
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# Every crossing from clk to pclk is a request and acknowledge handshake with held data or a synchronizer input. One clk
# period bounds it, so the data settles before the request that follows it is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 833
# No hold check from clk to pclk: the held data stays put until the acknowledge returns.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk, for the APB side's requests, held table data and bank select.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 833
# No hold check from pclk to clk, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
