# Legalisation that keeps cells on their own side of a macro
#
# The router's SRAMs stand in one column, 64.36 um tall each, and each
# port's logic sits in the channel between its pair. detailed_placement's
# default window (500 sites by 100 rows, 240 um by 378 um) lets a cell that
# finds no room beside it land in the next channel, over an SRAM, and its
# nets then cross the SRAM column, where only Metal5 and TopMetal1 are free.
# In the 9.7 and 6.5 ns release run the legalisations after the tree and at
# global route moved 46 cells of the tool's pass and 31 of the baseline by
# more than 60 um in y, most of them tie cells and port buffers at the
# SRAMs' pin end, and each of the four shorts that its detailed router left
# was on a net from such a cell back over the SRAMs: two tie cells of port
# 2's registers and one of port 2's SRAM, each placed in port 1's channel,
# and a repeater pair between the two channels (runs/router/rebuild.rst,
# section "Shorts over the SRAM column").
#
# escan_flow_legalise first legalises in a window whose height is one row
# less than the lowest macro's, in whole microns (60 um, 15 rows, on the
# router), so that no cell can pass over a macro, and 960 um wide, so that a cell finds room along its own channel. Where that
# leaves a cell unplaced (DPL-0036), it legalises again with the window
# given, the stock one when none is given, and says so in the log; any
# other error stops it. A
# design without macros gets the given window at once.
#
# escan_flow_wrap_legaliser routes the stock flow's own calls of
# detailed_placement without arguments through escan_flow_legalise, so that
# the stock step's repairs at global route keep cells in their channel too.
# It wraps once however often it is sourced. Not covered: the stock call
# right after the tree is built, which runs before the post-tree hook
# installs the wrapper (it legalises the tree's buffers), and the
# legalisations inside the stock flow's antenna repair, which OpenROAD
# makes with its default window (in a global-route step run with this file
# on the tool's pass of the 9.7 and 6.5 ns start, five tie cells still
# moved over the SRAMs there).

proc escan_flow_channel_window {} {
  set block [ord::get_db_block]
  set lowest {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set height [[$inst getBBox] getDY]
    if {$lowest eq {} || $height < $lowest} { set lowest $height }
  }
  if {$lowest eq {}} { return {} }
  set row [lindex [$block getRows] 0]
  if {$row eq {} || $row eq "NULL"} { return {} }
  set row_height [[$row getSite] getHeight]
  set rows [expr {$lowest / $row_height - 1}]
  if {$rows < 1} { return {} }
  set dbu [$block getDbUnitsPerMicron]
  # detailed_placement takes whole microns and turns them into rows by
  # integer division, 0 rows being its default window: floor to whole
  # microns, and where that gives no row (a macro two rows high), take one
  # row rounded up
  set height [expr {($rows * $row_height) / $dbu}]
  if {($height * $dbu) / $row_height < 1} {
    set height [expr {($row_height + $dbu - 1) / $dbu}]
  }
  return [list 960 $height]
}

proc escan_flow_dpl {args} {
  if {[llength [info commands ::escan_flow_stock_detailed_placement]] > 0} {
    return [::escan_flow_stock_detailed_placement {*}$args]
  }
  return [::detailed_placement {*}$args]
}

# window: the window (um, as detailed_placement's -max_displacement) for the
# second attempt; empty for the stock window.
proc escan_flow_legalise {{window {}}} {
  set fallback {}
  if {$window ne {}} { set fallback [list -max_displacement $window] }
  set channel [escan_flow_channel_window]
  if {$channel eq {}} {
    puts "escan_flow_legalise: no macro, window [expr {$window eq {} ? {stock} : $window}]"
    return [escan_flow_dpl {*}$fallback]
  }
  puts "escan_flow_legalise: channel window $channel um"
  # Where the first attempt fails it leaves the cells it could not place
  # where its search ended; the second attempt starts from the positions
  # before it
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      lappend before $inst [$inst getLocation] [$inst getOrient]
    }
  }
  if {[catch {escan_flow_dpl -max_displacement $channel} message options]} {
    # Only a legalisation that left cells unplaced is tried again
    if {![string match "*DPL-0036*" $message]
        && ![string match "*etailed placement failed*" $message]} {
      return -options $options $message
    }
    puts "escan_flow_legalise: channel window left cells unplaced ($message);\
      again with window [expr {$window eq {} ? {stock} : $window}] from the\
      positions before it"
    foreach {inst location orient} $before {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
    return [escan_flow_dpl {*}$fallback]
  }
  return {}
}

proc escan_flow_wrap_legaliser {} {
  if {[llength [info commands ::escan_flow_stock_detailed_placement]] > 0} {
    return
  }
  rename ::detailed_placement ::escan_flow_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[llength $args] == 0} {
      return [escan_flow_legalise]
    }
    return [::escan_flow_stock_detailed_placement {*}$args]
  }
}
