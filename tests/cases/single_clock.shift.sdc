create_clock -name test_clk -period 20.0 [get_ports clk]
set_input_delay 2.0 -clock test_clk [get_ports {rst_n scan_in*}]
set_output_delay 2.0 -clock test_clk [get_ports scan_out*]
set_case_analysis 1 [get_ports scan_en]
