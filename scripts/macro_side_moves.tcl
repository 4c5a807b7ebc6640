# Count the cells that moved over a macro between two databases
#
# usage: openroad -exit -no_init scripts/macro_side_moves.tcl
#   with env BEFORE and AFTER naming two .odb files of one design
#
# A cell moved over a macro when both its positions (lower-left corners)
# lie within the macro's x range and one lies below the macro's lower edge
# while the other does not. A cell is counted once, however many macros it
# passed. Cells added or removed between the databases are not counted.
# Prints one line "moved over a macro: N" and the count by master, then the
# first 20 cells with both positions in um.

foreach name {BEFORE AFTER} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts stderr "macro_side_moves: set $name to a readable .odb"
    exit 1
  }
}

proc macro_side_open {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set before [macro_side_open $::env(BEFORE)]
set after [macro_side_open $::env(AFTER)]
set dbu [$after getDbUnitsPerMicron]

set macros {}
foreach inst [$after getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
if {[llength $macros] == 0} {
  puts stderr "macro_side_moves: no macro in $::env(AFTER)"
  exit 1
}

set position [dict create]
foreach inst [$before getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict set position [$inst getName] [list [$box xMin] [$box yMin]]
}

set moved 0
set masters [dict create]
set listed {}
foreach inst [$after getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  if {![dict exists $position $name]} { continue }
  lassign [dict get $position $name] x0 y0
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  foreach macro $macros {
    lassign $macro mx0 my0 mx1
    if {$x0 < $mx0 || $x0 > $mx1 || $x1 < $mx0 || $x1 > $mx1} { continue }
    if {($y0 < $my0) != ($y1 < $my0)} {
      incr moved
      dict incr masters [[$inst getMaster] getName]
      if {[llength $listed] < 20} {
        lappend listed [format "%s %s (%.2f, %.2f) -> (%.2f, %.2f)" $name \
          [[$inst getMaster] getName] [expr {double($x0) / $dbu}] \
          [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
      break
    }
  }
}
puts "moved over a macro: $moved"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts "  $master $count"
}
foreach line $listed {
  puts "  $line"
}
