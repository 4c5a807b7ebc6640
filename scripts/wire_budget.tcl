# Scan wire budget

set root [file normalize [file join [file dirname [info script]] ..]]

proc say {message} {
  puts "wire_budget: $message"
  flush stdout
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Load the tool, from another export of the package if one is named
set tool [file normalize [setting WIRE_BUDGET_TOOL [file join $root tool]]]
lappend auto_path $tool
package require escan
say "escan [package present escan] from $tool"

# Read the settings
set results [file join $root build/router/results/ihp-sg13g2/router]
set kit_lib [file join $::env(FLOW_HOME) platforms/ihp-sg13g2/lib]
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set start_db [setting WIRE_BUDGET_START $results/base/3_3_place_gp.odb]
set stock_db [setting WIRE_BUDGET_STOCK $results/stock/3_3_place_gp.odb]
set spec_file [setting WIRE_BUDGET_SPEC [file join $root blocks/router/constraints/chains.tcl]]
set out [file normalize [setting WIRE_BUDGET_OUT [file join $root build/eval/wire_budget]]]
set slow_liberty [setting WIRE_BUDGET_SLOW_LIBERTY \
  [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_lib/${sram}_slow_1p08V_125C.lib]]
set fast_liberty [setting WIRE_BUDGET_FAST_LIBERTY \
  [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_lib/${sram}_fast_1p32V_m55C.lib]]
set seed [setting WIRE_BUDGET_SEED 1]

# Copy both databases, so a rebuild during the run changes nothing
file mkdir $out
foreach {role path} [list start $start_db stock $stock_db] {
  if {![file readable $path]} {
    error "wire_budget: the $role database $path cannot be read"
  }
  file copy -force $path $out/$role.odb
  set hash($role) [lindex [exec sha256sum $out/$role.odb] 0]
  say "$role database $path, sha256 $hash($role)"
}

# Trace the stock chains in a fresh process, since a session holds one design
set spec [::escan::spec::read $spec_file]
set chain_count [dict get $spec chains]
set env(WIRE_BUDGET_DB) $out/stock.odb
set env(WIRE_BUDGET_CHAINS) $out/stock_chains.txt
set env(WIRE_BUDGET_CHAIN_COUNT) $chain_count
file delete $out/stock_chains.txt
say "tracing the stock chains"
exec openroad -no_init -no_splash -exit [file join $root scripts/wire_budget_trace.tcl] \
  >@ stdout 2>@ stderr
if {![file readable $out/stock_chains.txt]} {
  error "wire_budget: the stock trace wrote no chains"
}

# Read the frozen start into the model
read_db $out/start.odb
::escan::liberty::load $slow_liberty $fast_liberty
::escan::read::model $spec stitch
set cells $::escan::model::cells
say "model holds $cells scan cells, $::escan::model::chains chains of at most $::escan::model::max_length"
set saved_cell [array get ::escan::model::cell]
set saved_segment [array get ::escan::model::segment]
set saved_segments $::escan::model::segments
set saved_gates $::escan::model::gates

# Measure each gating group's box and the spanning tree of its scan-data pins
upvar #0 ::escan::model::cell cell
for {set i 0} {$i < $cells} {incr i} {
  if {$cell($i,gate) ne ""} {
    lappend group_members($cell($i,gate)) $i
  }
}
set channel [open $out/groups.txt w]
puts $channel "# Written by scripts/wire_budget.tcl from $start_db"
puts $channel [format "%-50s %5s %8s %8s %9s %8s" group flops width height tree per_link]
set tree_total 0.0
foreach gate [lsort -dictionary [array names group_members]] {
  set points {}
  set xs {}
  set ys {}
  foreach id $group_members($gate) {
    lappend points $cell($id,in_xy)
    lappend xs [lindex $cell($id,in_xy) 0]
    lappend ys [lindex $cell($id,in_xy) 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set tree 0.0
  foreach segment [::escan::read::spanning_tree $points] {
    lassign $segment x1 y1 x2 y2
    set tree [expr {$tree + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set tree_total [expr {$tree_total + $tree}]
  set n [llength $points]
  puts $channel [format "%-50s %5d %8.1f %8.1f %9.1f %8.1f" $gate $n \
    [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] \
    $tree [expr {$n > 1 ? $tree / ($n - 1) : 0.0}]]
}
puts $channel [format "%-50s %5s %8s %8s %9.1f" total "" "" "" $tree_total]
close $channel
say "[array size group_members] gating groups, spanning trees [format %.1f $tree_total] um"

# Map the stock chains to cell ids
set stock {}
set channel [open $out/stock_chains.txt]
while {[gets $channel line] >= 0} {
  lassign $line index port flops
  if {$index != [llength $stock]} {
    error "wire_budget: stock chain $index is out of order"
  }
  set ids {}
  foreach name $flops {
    if {![info exists ::escan::model::id($name)]} {
      error "wire_budget: stock flop $name is no scan cell of the start"
    }
    set id $::escan::model::id($name)
    if {[info exists on_stock($id)]} {
      error "wire_budget: stock flop $name is on two chains"
    }
    set on_stock($id) $index
    lappend ids $id
  }
  lappend stock $ids
}
close $channel
if {[llength $stock] != $chain_count || [array size on_stock] != $cells} {
  error "wire_budget: the stock chains hold [array size on_stock] of $cells cells on [llength $stock] chains"
}

proc restore_model {} {
  array unset ::escan::model::cell
  array set ::escan::model::cell $::saved_cell
  array unset ::escan::model::segment
  array set ::escan::model::segment $::saved_segment
  set ::escan::model::segments $::saved_segments
  set ::escan::model::gates $::saved_gates
  set ::escan::model::open {}
  set ::escan::model::splits {}
  array unset ::escan::model::runtime
  set ::escan::cost::latch_um 20.0
}

# Relax one constraint of the model
proc relax {what} {
  upvar #0 ::escan::model::cell cell
  set count $::escan::model::cells
  switch -- $what {
    gates {
      for {set i 0} {$i < $count} {incr i} {
        set cell($i,gate) ""
      }
      set ::escan::model::gates {}
    }
    segments {
      for {set i 0} {$i < $count} {incr i} {
        set cell($i,segment) ""
      }
      array unset ::escan::model::segment
      set ::escan::model::segments {}
    }
    edges {
      for {set i 0} {$i < $count} {incr i} {
        set cell($i,edge) rise
        set cell($i,key) "$cell($i,root)_rise"
      }
    }
    keys {
      for {set i 0} {$i < $count} {incr i} {
        set cell($i,root) scan
        set cell($i,edge) rise
        set cell($i,key) scan_rise
      }
    }
    latch {
      set ::escan::cost::latch_um 0.0
    }
    default {
      error "wire_budget: nothing called $what to relax"
    }
  }
}

# Run the optimiser and return its chains as cell orders
proc tool_orders {} {
  ::escan::optimise::run -seed $::seed
  set orders {}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set ids {}
    foreach element $::escan::model::chain($c,elements) {
      if {[lindex $element 0] eq "cell"} {
        lappend ids [lindex $element 1]
      }
    }
    lappend orders $ids
  }
  return $orders
}

# Order given partitions with the tool's chain ordering alone. The
# exchange between chains is left out, so the partition stays as given.
proc partition_orders {partition ports relaxed} {
  foreach what $relaxed {
    relax $what
  }
  ::escan::cost::prepare
  ::escan::units::build
  upvar #0 ::escan::model::unit unit
  for {set u 0} {$u < $::escan::model::units} {incr u} {
    foreach id $unit($u,cells) {
      set unit_of($id) $u
    }
  }
  set clusters {}
  foreach ids $partition {
    set units {}
    foreach id $ids {
      if {$unit_of($id) ni $units} {
        lappend units $unit_of($id)
      }
    }
    lappend clusters $units
  }
  if {$ports eq "tool"} {
    ::escan::balance::setup $clusters
    set clusters [::escan::balance::assign_ports $::escan::model::chains]
  }
  set ::escan::optimise::state [expr {$::seed % 2147483646 + 1}]
  set ::escan::optimise::mark [clock microseconds]
  ::escan::order::reset
  set c 0
  foreach units $clusters {
    set items($c) [::escan::order::setup_chain $c $units]
    incr c
  }
  ::escan::order::near_all
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    ::escan::order::near_lists [::escan::order::cells_of $items($c)]
  }
  set orders {}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    ::escan::order::greedy $c $items($c)
    ::escan::order::polish $c
    lappend orders [::escan::order::chain_cells $c]
  }
  return $orders
}

# Price chain orders on the unrelaxed model. The wire figure is the link
# cost without the latch penalty, so latches are counted on their own.
proc price {orders} {
  upvar #0 ::escan::model::cell cell
  set ::escan::cost::latch_um 0.0
  set wire 0.0
  set manhattan 0.0
  set inside 0.0
  set latches 0
  set forbidden 0
  set lengths {}
  set seen {}
  set c 0
  foreach ids $orders {
    lappend lengths [llength $ids]
    set previous in:$c
    foreach id [concat $ids [list out:$c]] {
      set cost [::escan::cost::link $previous $id]
      set wire [expr {$wire + $cost}]
      set manhattan [expr {$manhattan + [::escan::cost::manhattan $previous $id]}]
      if {[string is entier -strict $previous] && [string is entier -strict $id]} {
        set element [::escan::lockup::element_cells $previous $id]
        if {$element ne "none"} {
          incr latches
        }
        if {$element eq "forbidden"} {
          incr forbidden
        }
        if {$cell($id,gate) ne "" && $cell($id,gate) eq $cell($previous,gate)} {
          set inside [expr {$inside + $cost}]
        }
      }
      if {[string is entier -strict $id]} {
        dict lappend seen $id $c
      }
      set previous $id
    }
    incr c
  }
  if {[dict size $seen] != $::escan::model::cells} {
    error "wire_budget: an order holds [dict size $seen] of $::escan::model::cells cells"
  }

  # Count gating groups spread over chains or broken into runs
  set group_chains [dict create]
  set runs 0
  foreach ids $orders {
    set previous ""
    foreach id $ids {
      set gate $cell($id,gate)
      if {$gate ne "" && $gate ne $previous} {
        incr runs
      }
      if {$gate ne ""} {
        dict set group_chains $gate [lindex [dict get $seen $id] 0] 1
      }
      set previous $gate
    }
  }
  set split 0
  dict for {gate chains} $group_chains {
    if {[dict size $chains] > 1} {
      incr split
    }
  }

  # Check that each segment is one run in its stated order
  foreach ids $orders {
    set index 0
    foreach id $ids {
      set at($id) $index
      incr index
    }
  }
  array set segment $::saved_segment
  set broken 0
  foreach name $::saved_segments {
    set previous ""
    foreach id $segment($name) {
      if {$previous ne "" && ([dict get $seen $id] ne [dict get $seen $previous]
          || $at($id) != $at($previous) + 1)} {
        incr broken
        break
      }
      set previous $id
    }
  }
  set sorted [lsort -integer $lengths]
  return [dict create wire $wire manhattan $manhattan latches $latches \
    forbidden $forbidden inside $inside groups_split $split group_runs $runs \
    groups [dict size $group_chains] segments_broken $broken \
    shortest [lindex $sorted 0] longest [lindex $sorted end]]
}

# Price the stock order
set rows {}
set figures(stock) [price $stock]
lappend rows stock "stock stitcher's order"
say "stock: [dict get $figures(stock) wire] um"

# Run the tool with each constraint removed, then on the stock partition
set variants {
  tool         {}                       "tool, every constraint"
  no_latch     {latch}                  "no latch penalty"
  one_edge     {edges}                  "every flop taken as rising"
  one_key      {keys}                   "a single clock key"
  no_gates     {gates}                  "no gating groups"
  no_segments  {segments}               "no fixed segments"
  relaxed      {gates segments keys}    "no groups, segments or keys"
}
foreach {name relaxed title} $variants {
  restore_model
  foreach what $relaxed {
    relax $what
  }
  set begin [clock milliseconds]
  set orders [tool_orders]
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]

  # Check the pricing against the tool's own totals on the full run
  if {$name eq "tool"} {
    set own 0.0
    for {set c 0} {$c < $::escan::model::chains} {incr c} {
      set own [expr {$own + [dict get [::escan::cost::chain_totals $c] cost]}]
    }
  }
  restore_model
  set figures($name) [price $orders]
  lappend rows $name $title
  if {$name eq "tool"} {
    set tool_partition $orders
    set expected [expr {[dict get $figures(tool) wire] + 20.0 * [dict get $figures(tool) latches]}]
    if {abs($own - $expected) > 0.5} {
      error "wire_budget: the tool totals $own um and the pricing $expected um"
    }
  }
  say "$name: [format %.1f [dict get $figures($name) wire]] um, [dict get $figures($name) latches] latches, $seconds s"
}
foreach {name partition ports relaxed title} {
  stock_partition  stock          given {gates segments keys} "stock partition and ports, tool's ordering"
  stock_clusters   stock          tool  {gates segments keys} "stock partition, tool's ports and ordering"
  group_chains     tool_partition given {gates}   "tool's partition, groups not kept contiguous"
} {
  restore_model
  set orders [partition_orders [set $partition] $ports $relaxed]
  restore_model
  set figures($name) [price $orders]
  lappend rows $name $title
  say "$name: [format %.1f [dict get $figures($name) wire]] um"
}

# Rerun the full tool on other seeds to show the heuristic's spread
foreach other {2 3} {
  restore_model
  set seed $other
  set orders [tool_orders]
  restore_model
  set figures(tool_seed$other) [price $orders]
  lappend rows tool_seed$other "tool, every constraint, seed $other"
  say "tool_seed$other: [format %.1f [dict get $figures(tool_seed$other) wire]] um"
}
set seed [setting WIRE_BUDGET_SEED 1]

# Write every row
set fields {wire manhattan latches forbidden inside groups_split group_runs segments_broken shortest longest}
set channel [open $out/budget.tsv w]
puts $channel "# Written by scripts/wire_budget.tcl with escan from $tool, seed $seed"
puts $channel "# start sha256 $hash(start)"
puts $channel "# stock sha256 $hash(stock)"
puts $channel [join [concat row $fields title] \t]
foreach {name title} $rows {
  set line [list $name]
  foreach field $fields {
    set value [dict get $figures($name) $field]
    lappend line [expr {[string is entier -strict $value] ? $value : [format %.1f $value]}]
  }
  puts $channel [join [concat $line [list $title]] \t]
}
close $channel

# Split the difference into gains and costs
proc difference {a b field} {
  return [expr {[dict get $::figures($a) $field] - [dict get $::figures($b) $field]}]
}
set channel [open $out/budget.txt w]
puts $channel "# Written by scripts/wire_budget.tcl with escan from $tool"
puts $channel [format "%-34s %12s %12s" "step" "link cost" "Manhattan"]
foreach {title a b} {
  "gain: ordering"                     stock            stock_partition
  "gain: port assignment"              stock_partition  stock_clusters
  "gain: partition"                    stock_clusters   relaxed
  "cost: gating groups"                tool             no_gates
  "  of which group contiguity"        tool             group_chains
  "cost: fixed segments"               tool             no_segments
  "cost: clock keys"                   tool             one_key
  "  of which edge order"              tool             one_edge
  "  of which latch penalty"           tool             no_latch
  "total, stock less tool"             stock            tool
} {
  puts $channel [format "%-34s %12.1f %12.1f" $title \
    [difference $a $b wire] [difference $a $b manhattan]]
}
set interaction [expr {[difference tool relaxed wire] - [difference tool no_gates wire]
  - [difference tool no_segments wire] - [difference tool one_key wire]}]
puts $channel [format "%-34s %12.1f" "interaction of the costs" $interaction]
close $channel
say "wrote $out/budget.tsv and $out/budget.txt"
