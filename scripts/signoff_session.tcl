# Sign-off's timing session for one mode and corner

# Take the libraries, database, parasitics and constraints that sign-off
# timed for this mode and corner, as flow/signoff_sta.tcl does
set folder $::env(SIGNOFF_OUT)/timing/$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)
set session [read [open $folder/sta.tcl]]
foreach name {libs odb spef sdc vars} {
  if {![regexp "\nset ::so::$name (\[^\n\]*)" $session -> value]} {
    error "$::signoff_session_name: no $name in $folder/sta.tcl"
  }
  eval [list set signoff($name)] $value
}
suppress_message STA 1212
foreach lib $signoff(libs) {
  read_liberty $lib
}
read_db $signoff(odb)
read_spef $signoff(spef)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} $signoff(vars) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $signoff(sdc) {
  source $sdc
}
set_propagated_clock [all_clocks]

# The constraints read their periods from the environment of the run that
# signed off (a clock-study candidate sets ROUTER_CLK_PERIOD and
# ROUTER_NI_CLK_PERIOD), which sta.tcl does not keep. Stop unless every
# clock has the period that sign-off timed, from its effective.sdc.
set timed [read [open $folder/effective.sdc]]
set checked 0
foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $timed] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "$::signoff_session_name: sign-off timed clock $name, which these constraints do not create"
  }
  set loaded [get_property $clock period]
  if {abs($loaded - $period) > 1e-6} {
    error "$::signoff_session_name: $name has period $loaded here but $period in $folder/effective.sdc;\
      set the run's period variables"
  }
  incr checked
}
if {$checked == 0} {
  error "$::signoff_session_name: no create_clock line in $folder/effective.sdc"
}
