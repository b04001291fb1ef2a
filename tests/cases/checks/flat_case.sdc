# flat_case (ps, fF)
create_clock -name clk -period 250 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data]
set_output_delay 0 -clock clk [get_ports result]
