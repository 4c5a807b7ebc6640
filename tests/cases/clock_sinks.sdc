create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_input_delay 1.0 -clock clk [get_ports {rst_n enable}]
