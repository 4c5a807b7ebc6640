# Router shift-mode constraints

set shift_period 20.0
set port_share 0.2

# Test clock
# test_mode selects test_clk on both clock muxes, so every tree, the SRAMs
# included, runs on the one test clock.
create_clock -name test_clk -period $shift_period [get_ports test_clk]
set_clock_uncertainty -setup 0.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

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

# Shift mode
# test_mode selects test_clk and, through the reset bypasses, holds every
# internal reset released, and scan_en selects the scan-data input of every
# scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port groups
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  switch -glob [get_name $port] {
    clk - ni_clk - test_clk - test_mode - scan_en - scan_in* {}
    default { lappend other_inputs $port }
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend other_outputs $port
  }
}

# Port budgets
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival test_clk]
set_input_delay {*}$tester -max [expr {$port_share * $shift_period}] $scan_inputs
set_input_delay {*}$tester -min 0.1 $scan_inputs
set_output_delay {*}$tester -max [expr {$port_share * $shift_period}] $scan_outputs
set_output_delay {*}$tester -min 0.0 $scan_outputs
set_input_delay {*}$tester -max [expr {$port_share * $shift_period}] $other_inputs
set_input_delay {*}$tester -min 0.1 $other_inputs
set_output_delay {*}$tester -max [expr {$port_share * $shift_period}] $other_outputs
set_output_delay {*}$tester -min 0.0 $other_outputs

# Resets
# The resets reach only their synchronisers' first stages, whose outputs
# the bypass overrides here: bound the wire and drop hold.
set_max_delay -ignore_clock_latency [expr {$shift_period / 2}] -from [get_ports {rst_n ni_rst_n}]
set_false_path -hold -from [get_ports {rst_n ni_rst_n}]

# Unused functional inputs
# With scan_en at 1 every scan flop takes SCD, so its functional D input is
# not used while shifting. Its Liberty checks carry no condition, and
# without this exclusion paths between the two trees, now both on test_clk,
# would be timed as same-clock paths. The shift testbench
# (scripts/shift_bench.py) drives every functional input at random while it
# shifts and checks every bit, which covers this and the next exclusion.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# The synchronisers are plain flops that shifting does not pass through,
# and nothing observes their value in this mode: exclude their data inputs.
set_false_path -to [get_pins -filter "lib_pin_name == D" *sync_ff*/*]
