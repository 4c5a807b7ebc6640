# Long nets after global routing, at a tight clock
#
# Written by hand for the netlist and placement of post_global_route.tcl.

# Tighten the clock so that the recovery paths through the reset repeaters
# fall inside the hook's setup margin and its setup repair upsizes them
create_clock -name clk -period 2.7 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports rst_n]
set_output_delay 1.0 -clock clk [get_ports far_out]

# Tighten the limits so that the case's long nets break them
set_max_capacitance 0.05 [current_design]
set_max_transition 0.4 [current_design]

# Make the side-by-side registers fail hold
set_clock_uncertainty -hold 0.3 [all_clocks]
