create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_false_path -hold -from [get_ports {rst_n}]
