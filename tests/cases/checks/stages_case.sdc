# stages_case (ps)
create_clock -name clk -period 833 [get_ports clk]
set_input_delay 100 -clock clk [get_ports data]
set_output_delay 100 -clock clk [get_ports result]
