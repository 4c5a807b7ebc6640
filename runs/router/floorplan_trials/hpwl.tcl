# Half-perimeter wirelength of every signal net of a database, from the
# centres of its pins. Environment: DB.
read_db $::env(DB)
set block [ord::get_db_block]
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set total [expr {$total + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
puts [format "hpwl_um %.0f" [expr {$total / [$block getDbUnitsPerMicron]}]]
