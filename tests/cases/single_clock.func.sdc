create_clock -name clk -period 5.0 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {rst_n scan_en scan_in*}]
set_output_delay 1.0 -clock clk [get_ports scan_out*]
set_case_analysis 0 [get_ports scan_en]
