create_clock -name test_clk -period 20.0 [get_ports clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
set_case_analysis 1 [get_ports scan_en]
set_load 0.010 [all_outputs]

# Count the port budgets from the mean clock arrival of the built tree
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival test_clk]
set_input_delay {*}$tester -max 4.0 [get_ports {rst_n data scan_in}]
set_input_delay {*}$tester -min 0.1 [get_ports {rst_n data scan_in}]
set_output_delay {*}$tester -max 4.0 [get_ports scan_out]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out]
