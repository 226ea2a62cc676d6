source flow/common.tcl
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# START
# Release 1.0's routed and filled database. Its cells stay where they are, with the clock
# tree and the routes of every net that the change does not touch.
read_db $::env(ECO_START)
flow_hook open eco1
read_libraries $analysis_corners
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
source flow/eco_common.tcl

# The result bits of the completion register and the leaf flag. The flops give QN alone, so
# each of these nets carries the inverted register value. Only the leaf flag's loads toward
# the fill are moved: its scan link and the hold path back to its own D pin stay on the
# flop's output, so the register keeps its next state.
set leaf_flop [register_by_name {u_threads.done_leaf$}]
set leaf_net [output_net $leaf_flop]
set result_bits {}
for {set bit 1} {$bit < 18} {incr bit} {
  set flop [register_by_name "u_threads.done_result\[$bit\]\$"]
  lappend result_bits [list [output_net $flop] [inst_point $flop] "done_result\[$bit\]"]
}
set leaf_loads [fill_loads $leaf_flop $leaf_net]

# ADDED CELLS
# A new cell goes where fill alone covers its width in one row, nearest to a point. The fill
# there is removed, and the rest of the gap is filled again at the end.
set fill_rows [dict create]
foreach inst [[block] getInsts] {
  if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row fills} $fill_rows {
  dict set fill_rows $row [lsort -integer -index 0 $fills]
}

proc fill_run {row index width} {
  set fills [dict get $::fill_rows $row]
  set run {}
  set start [lindex $fills $index 0]
  set end $start
  for {set i $index} {$i < [llength $fills]} {incr i} {
    lassign [lindex $fills $i] left right inst
    if {$left != $end} {
      break
    }
    lappend run $inst
    set end $right
    if {$end - $start >= $width} {
      return $run
    }
  }
  return {}
}

set removed_fill 0
proc add_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  require {$master ne "NULL"} "no cell $master_name"
  set width [$master getWidth]
  set best ""
  dict for {row fills} $::fill_rows {
    for {set i 0} {$i < [llength $fills]} {incr i} {
      set left [lindex $fills $i 0]
      set distance [expr {abs($left + $width / 2 - $x) + abs($row - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set run [fill_run $row $i $width]
      if {[llength $run]} {
        set best [list $distance $row $left $run]
      }
    }
  }
  require {$best ne ""} "no room for $master_name near ([microns $x], [microns $y])"
  lassign $best distance row left run
  set orient [[lindex $run 0] getOrient]
  foreach inst $run {
    odb::dbInst_destroy $inst
    incr ::removed_fill
  }
  set kept {}
  foreach entry [dict get $::fill_rows $row] {
    if {[lsearch -exact $run [lindex $entry 2]] < 0} {
      lappend kept $entry
    }
  }
  dict set ::fill_rows $row $kept
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
  return $inst
}

# THE CHANGE
# A leaf whose result is 18'h3FFFF or 18'h3FFFE must not fill. Both have bits 17 to 1 at
# one, and the flops give those bits inverted, so the OR of the 17 outputs is high for any
# other result. The fill enable is the leaf flag and that OR, inverted as the flag's loads
# expect it. On the spare cells alone the compare missed setup by 261 to 893 ps at every
# place where it can be made (flow/eco1_metal.tcl), so it is made of added cells next to
# the completion register, and a spare inverter gives the leaf flag's true polarity.
set compare_cells {OR5x2_ASAP7_75t_SL OR4x2_ASAP7_75t_SL OR4x2_ASAP7_75t_SL OR4x2_ASAP7_75t_SL}
set bits [lsort -integer -index {1 1} [lsort -integer -index {1 0} $result_bits]]
set any_zero {}
set index 0
foreach master $compare_cells {
  set size [string index $master 2]
  set signals [lrange $bits $index [expr {$index + $size - 1}]]
  lassign [centroid [signal_points $signals]] x y
  set inst [add_cell $master eco1_result_or[llength $any_zero] $x $y]
  lappend any_zero [join_cell $inst "OR of inverted result bits" $signals [$inst getName]_out]
  incr index $size
}
require {$index == 17} "the compare covers $index result bits, not 17"

lassign [centroid [signal_points $any_zero]] x y
set inst [add_cell OR4x2_ASAP7_75t_SL eco1_not_reserved $x $y]
set not_reserved [join_cell $inst "result is no reserved code" $any_zero eco1_not_reserved_out]

set leaf_signal [list $leaf_net [inst_point $leaf_flop] done_leaf_n]
lassign [inst_point $leaf_flop] x y
set leaf_true [join_cell [take_spare inv $x $y] "leaf flag, true polarity" [list $leaf_signal] eco1_done_leaf]

set load_points {}
foreach iterm $leaf_loads {
  lappend load_points [inst_point [$iterm getInst]]
}
lassign [centroid [concat $load_points [signal_points [list $leaf_true $not_reserved]]]] x y
set inst [add_cell NAND2x1_ASAP7_75t_SL eco1_fill_enable $x $y]
set gated [join_cell $inst "fill enable, inverted" [list $leaf_true $not_reserved] eco1_done_leaf_n]
move_loads $leaf_loads $gated

# REFILL
# Only the gaps beside the added cells are empty, and they take fill again.
filler_placement $filler_masters
global_connect
check_placement -verbose

# ROUTE
# Only the nets whose pins changed lose their wires: the compare's inputs, the tie nets that
# gave up pins, the leaf flag and the new nets. The router may still move neighbours.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $eco_results/congestion.rpt
flow_hook route eco1
detailed_route -output_drc $eco_results/eco1_drt.drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_time_limit $route_time_limit

# FINAL
flow_hook save eco1
write_db $eco_results/final.odb
write_def $eco_results/final.def
write_verilog -remove_cells $filler_masters $eco_results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPORT
write_eco_report $eco_results/eco1.rpt $rerouted [list "fill cells removed $removed_fill"]
