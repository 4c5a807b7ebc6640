# Parasitics and slew limit for the flow's repairs
#
# Sign-off extracts the slow corner at maximum RC and the fast corner at
# minimum RC, about 12% above and below nominal, while the layer values of
# flow/layer_rc.tcl are nominal at both corners. On the routed baseline of
# the synchronised-reset start, the estimate with those values gave 17% less
# wire capacitance than sign-off's slow-corner extraction of the same wires
# (24% on Metal5) and 8% more than its fast-corner extraction. Repair then
# read the worst port path of the routed block, link_out_ready[3] to
# link_out_data[337], at +0.28 ns where sign-off read -0.61 ns: an
# sg13g2_o21ai_1 drove 528 um of wire, estimated at 97 fF and extracted at
# 147 fF, with a slew of 2.2 ns, under Liberty's limit of 2.5 ns. The
# record of the clk setup repair in runs/router/resets.rst gives the
# measurement.
#
# escan_flow_repair_parasitics gives each corner the capacitance that
# scripts/layer_capacitance.py fitted to sign-off's extraction of that
# corner on that block, per routed micron of each layer, with the fitted
# via capacitance (0.106 fF a via at slow, 0.083 fF at fast, about one via
# every 10.6 um) spread over the wire. The resistances stay the platform's:
# they were not measured. The placement estimate's wire takes the ratio of
# all nets at least 20 um long. It also sets a slew limit for repair of
# 1.5 ns, so that design repair buffers a weak driver of a long wire before
# timing repair has to find it; the flow's margins apply on top of it
# (20% in the stock steps, POST_GRT_DESIGN_MARGIN after global route).
# Sign-off judges Liberty's limits and reads none of this.
#
# The corners must be named slow and fast, as CORNERS gives them; any
# other session stops here.

namespace eval ::escan_flow {
  # Per corner: layer {capacitance resistance} in pF/um and kohm/um for
  # Metal2 to Metal5 and TopMetal1, then the placement estimate's signal and
  # clock wire. The resistances are those of flow/layer_rc.tcl.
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
  foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
      error "escan_flow_repair_parasitics: no corner named $corner in this session"
    }
  }
  set tech [ord::get_db_tech]
  dict for {corner values} $::escan_flow::repair_rc {
    dict for {layer rc} $values {
      lassign $rc capacitance resistance
      if {$layer in {signal clock}} {
        set_wire_rc -corner $corner -$layer -capacitance $capacitance -resistance $resistance
        continue
      }
      if {[$tech findLayer $layer] eq "NULL"} {
        error "escan_flow_repair_parasitics: no layer $layer in the technology"
      }
      set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
    }
  }
  set_max_transition $::escan_flow::repair_max_slew [current_design]
  puts "repair_parasitics: slow and fast wire capacitance from sign-off's extraction,\
    repair slew limit $::escan_flow::repair_max_slew ns"
}
