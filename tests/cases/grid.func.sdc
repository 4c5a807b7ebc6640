create_clock -name clk_a -period 5.0 [get_ports clk_a]
create_clock -name clk_b -period 6.0 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 1.0 -clock clk_a [get_ports {rst_n enable scan_in*}]
set_output_delay 1.0 -clock clk_a [get_ports scan_out*]
