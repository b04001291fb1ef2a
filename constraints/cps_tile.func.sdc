# cps_tile, functional mode (ps, fF)

# compute clock, 1.2 GHz
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# With test_mode low the tile's clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, reset and scan inputs from the feeder
# On the top's outline (die 1,111.1 x 232.7 um) the feeder's launch registers sit at the middle, and the farthest
# tile's far end lies 553 um along the north strip from there (half the 389.7 um center, four tiles of 86.4 um and
# three 4.32 um channels), with some 100 um more from the fence up into the strip. At about 55 ps per 100 um on M6
# with large repeaters and 100 ps from clock to output the top needs about 460 ps at the slow corner. It gets 500,
# which leaves the tile 308 ps after uncertainty for the select's fan-out to its capture registers.
set_input_delay {*}$outside -max 500 [get_ports {bc_* rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_* rst_n scan_in*}]

# results and scan outputs to the collector
# A result returns over a similar 553 um along the south strip (about 305 ps) and three OR gates (about 130 ps) to
# the collector register's setup, about 435 ps in all. The top gets 550, and the tile's output register sits at its
# pins.
set_output_delay {*}$outside -max 550 [get_ports {tr_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {tr_* scan_out*}]
