# Parasitics for repair

# Sign-off extracts the slow corner at maximum RC and the fast corner at
# minimum RC, while flow/layer_rc.tcl is nominal at both. Give repair the
# capacitance per routed micron that scripts/layer_capacitance.py fitted
# to sign-off's extraction of each corner, with the via capacitance spread
# over the wire, so that it sizes drivers of long wires for the slow corner
# (runs/router/resets.rst, section Setup at clk). The resistances are
# layer_rc.tcl's and were not fitted.
#
# Repair slew to 1.5 ns rather than Liberty's 2.5 ns, so that design repair
# buffers a weak driver on a long wire before timing repair has to find it.
# Sign-off reads neither setting.

namespace eval ::escan_flow {
  # Layer or wire: capacitance in pF/um, resistance in kohm/um
  variable repair_rc {
    slow {Metal2 {1.68E-04 2.53519E-03} Metal3 {2.29E-04 1.54329E-03} Metal4 {1.91E-04 6.31424E-04}
          Metal5 {2.20E-04 6.84051E-04} TopMetal1 {1.49E-04 1.28049E-05}
          signal {2.02E-04 2.07259E-03} clock {1.69E-04 2.48603E-03}}
    fast {Metal2 {1.32E-04 2.53519E-03} Metal3 {1.80E-04 1.54329E-03} Metal4 {1.50E-04 6.31424E-04}
          Metal5 {1.73E-04 6.84051E-04} TopMetal1 {1.18E-04 1.28049E-05}
          signal {1.59E-04 2.07259E-03} clock {1.33E-04 2.48603E-03}}
  }
  variable repair_max_slew 1.5
}

proc escan_flow_repair_parasitics {} {
  # Check the corners that CORNERS names
  foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
      error "escan_flow_repair_parasitics: no corner named $corner in this session"
    }
  }

  # Check the layers before changing any
  set tech [ord::get_db_tech]
  dict for {corner values} $::escan_flow::repair_rc {
    foreach layer [dict keys $values] {
      if {$layer ni {signal clock} && [$tech findLayer $layer] eq "NULL"} {
        error "escan_flow_repair_parasitics: no layer $layer in the technology"
      }
    }
  }

  # Set each layer and wire
  dict for {corner values} $::escan_flow::repair_rc {
    dict for {layer rc} $values {
      lassign $rc capacitance resistance
      if {$layer in {signal clock}} {
        set_wire_rc -corner $corner -$layer -capacitance $capacitance -resistance $resistance
      } else {
        set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
      }
    }
  }

  set_max_transition $::escan_flow::repair_max_slew [current_design]
  puts "repair_parasitics: slow and fast wire capacitance from sign-off's extraction,\
    repair slew limit $::escan_flow::repair_max_slew ns"
}
