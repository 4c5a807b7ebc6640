# Router functional constraints

set clk_period 9.7
set ni_clk_period 6.5
set port_share 0.2

# Candidate periods for the clock study replace the committed ones
if {[info exists ::env(ROUTER_CLK_PERIOD)]} {
  set clk_period $::env(ROUTER_CLK_PERIOD)
}
if {[info exists ::env(ROUTER_NI_CLK_PERIOD)]} {
  set ni_clk_period $::env(ROUTER_NI_CLK_PERIOD)
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ni_clk -period $ni_clk_period [get_ports ni_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_clk is no clock here: test_mode selects the functional clocks in this
# mode, and the shift constraints time test_clk on its own.

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM outputs
# The SRAM views state A_DOUT's load limit as 6.4e-14 pF, a unit slip for
# 64 fF: hold the pins to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -quiet */A_DOUT*]

# Functional mode
# test_mode selects the functional clocks and scan_en holds every scan flop
# on its D input, in the flow as in sign-off. Shift timing is the shift
# constraints' own.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan data
# With scan_en at 0 no scan flop captures SCD, and the lockup latches
# between chain segments feed only SCD pins. The kit's Liberty times SCD
# against CLK whatever SCE holds, so drop the hold checks at those pins,
# which repair would otherwise pad; the router testbench asserts that
# scan_en stays at 0 in functional traffic. Setup stays timed there: it
# costs nothing on these short links, and a crossing into a scan flop keeps
# the bound below. Before the scan flops are swapped in there is no such
# pin.
set scan_data_pins [get_pins -quiet */SCD]
foreach latch [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1"] {
  lappend scan_data_pins [get_pins [get_full_name $latch]/D]
}
if {[llength $scan_data_pins] > 0} {
  set_false_path -hold -to $scan_data_pins
}


# Port groups
set router_inputs {}
set ni_inputs {}
foreach port [all_inputs -no_clocks] {
  switch -glob [get_name $port] {
    test_clk {}
    ni_rst_n - ni_* { lappend ni_inputs $port }
    default { lappend router_inputs $port }
  }
}
set router_outputs {}
set ni_outputs {}
foreach port [all_outputs] {
  if {[string match ni_* [get_name $port]]} {
    lappend ni_outputs $port
  } else {
    lappend router_outputs $port
  }
}

# Port budgets
source /opt/signoff/sdc.tcl
set router_io [at_mean_arrival clk]
set_input_delay {*}$router_io -max [expr {$port_share * $clk_period}] $router_inputs
set_input_delay {*}$router_io -min 0.1 $router_inputs
set_output_delay {*}$router_io -max [expr {$port_share * $clk_period}] $router_outputs
set_output_delay {*}$router_io -min 0.0 $router_outputs
set ni_io [at_mean_arrival ni_clk]
set_input_delay {*}$ni_io -max [expr {$port_share * $ni_clk_period}] $ni_inputs
set_input_delay {*}$ni_io -min 0.1 $ni_inputs
set_output_delay {*}$ni_io -max [expr {$port_share * $ni_clk_period}] $ni_outputs
set_output_delay {*}$ni_io -min 0.0 $ni_outputs

# Resets
# Both resets are asynchronous and reach only the first stage of their own
# domain's synchroniser, which brings both edges onto a clock edge. Bound
# the wire delay and leave the rest to the synchroniser. Their port budgets
# above stay for the check that every input has one. The bound is the
# faster clock's period for both, which keeps it under the specification's
# 10 ns limit on a crossing or asynchronous input.
set reset_bound [expr {min($clk_period, $ni_clk_period)}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports ni_rst_n]
set_false_path -hold -from [get_ports ni_rst_n]

# Clock crossings
# The clocks are asynchronous and cross only through Gray-coded pointers
# and held FIFO words: bound the data to one period of the faster clock,
# and drop hold, which the synchronisers make meaningless.
set crossing_bound [expr {min($clk_period, $ni_clk_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ni_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ni_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ni_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ni_clk] -to [get_clocks clk]

# Scan inputs
# The scan inputs reach only SCD pins, so in this mode they carry nothing.
# Their port budgets are clk's, and a chain that begins in the ni_clk domain
# makes each of them a crossing: bound them like the resets, and drop hold
# as on every SCD pin. A false path here would leave the crossing unbounded.
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] > 0} {
  set_max_delay -ignore_clock_latency $crossing_bound -from $scan_inputs
  set_false_path -hold -from $scan_inputs
}
