create_clock -name clk -period 10.0 [get_ports clk]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay 1.0 -clock clk [get_ports {enable data*}]
set_output_delay 1.0 -clock clk [all_outputs]
