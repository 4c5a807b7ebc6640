create_clock -name test_clk -period 20.0 [get_ports clk]
set_input_delay 2.0 -clock test_clk [get_ports {rst_n scan_in[0]}]
set_output_delay -max 2.0 -clock test_clk [get_ports {scan_out[0]}]

# Ask the tester for data held 1 ns past the clock edge, so the last scan
# link misses hold at the port by far more than the margin
set_output_delay -min -1.0 -clock test_clk [get_ports {scan_out[0]}]
set_case_analysis 1 [get_ports scan_en]
