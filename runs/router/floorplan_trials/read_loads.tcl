# For each SRAM, the median Manhattan distance from its read-data pins to
# the cells they drive, and where those cells lie. Environment: DB.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set distances {}
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set box [$load getBBox]
      lappend distances [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / $dbu}]
      lappend xs [expr {[$box xMin] / $dbu}]
      lappend ys [expr {[$box yMin] / $dbu}]
    }
  }
  if {[llength $distances] == 0} {
    error "read_loads: [$inst getName] drives no load"
  }
  set middle [expr {[llength $distances] / 2}]
  set box [$inst getBBox]
  puts [format "%s %s at (%d, %d): median distance %d um, loads at about (%d, %d)" \
    [$inst getName] [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [lindex [lsort -integer $distances] $middle] [lindex [lsort -integer $xs] $middle] \
    [lindex [lsort -integer $ys] $middle]]
}
