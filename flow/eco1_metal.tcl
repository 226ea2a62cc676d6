source flow/common.tcl
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# START
# A trial of the change in metal alone, on the spare cells of release 1.0's routed database.
read_db $::env(ECO_START)
flow_hook open eco1
read_libraries $analysis_corners
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
source flow/eco_common.tcl

set leaf_flop [register_by_name {u_threads.done_leaf$}]
set leaf_net [output_net $leaf_flop]
set result_bits {}
for {set bit 1} {$bit < 18} {incr bit} {
  set flop [register_by_name "u_threads.done_result\[$bit\]\$"]
  lappend result_bits [list [output_net $flop] [inst_point $flop] "done_result\[$bit\]"]
}
set leaf_loads [fill_loads $leaf_flop $leaf_net]

# Pairs of signals, nearest first. A signal is {net point label}.
proc pair_nearest {signals} {
  set pairs {}
  while {[llength $signals] > 1} {
    set best ""
    for {set i 0} {$i < [llength $signals]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $signals]} {incr j} {
        lassign [lindex $signals $i 1] xi yi
        lassign [lindex $signals $j 1] xj yj
        set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $i $j $distance]
        }
      }
    }
    lassign $best i j
    lappend pairs [list [lindex $signals $i] [lindex $signals $j]]
    set signals [lreplace [lreplace $signals $j $j] $i $i]
  }
  return [list $pairs $signals]
}

# The nearest free spare of a kind to the signals that it joins and to its loads.
proc place_gate {kind function inputs {output_name ""} {load_points {}}} {
  lassign [centroid [concat $load_points [signal_points $inputs]]] x y
  set inst [take_spare $kind $x $y]
  if {$output_name eq ""} {
    set output_name eco1_[$inst getName]
  }
  return [join_cell $inst $function $inputs $output_name]
}

# THE CHANGE
# A leaf whose result is 18'h3FFFF or 18'h3FFFE must not fill. Both have bits 17 to 1 at
# one. The trial is made at one of three places (ECO_PLACE): the completion register's
# outputs, where the leaf flag is cleared, the cache's write enables, or the completion
# register's inputs, where the leaf flag's next value is cleared.
set place [expr {[info exists ::env(ECO_PLACE)] ? $::env(ECO_PLACE) : "outputs"}]
require {$place in {outputs write_enable inputs}} "unknown ECO_PLACE $place"

# The input nets of a register's D pin, for the place at the register inputs.
proc input_signal {prefix label} {
  set flop [register_by_name $prefix]
  set net [[$flop findITerm D] getNet]
  return [list $net [inst_point $flop] $label]
}

# Two levels of pairs, nearest first. On inverted bits a NOR gives the AND of two bits and a
# NAND the inverted AND of four; on true bits the NAND comes first.
proc pair_levels {bits first second} {
  lassign [pair_nearest $bits] pairs odd
  set level1 {}
  foreach pair $pairs {
    lappend level1 [place_gate $first "two result bits" $pair]
  }
  set level2 {}
  foreach pair [lindex [pair_nearest $level1] 0] {
    lappend level2 [place_gate $second "four result bits" $pair]
  }
  return [list $level2 $odd]
}

if {$place eq "inputs"} {
  set bits {}
  for {set bit 1} {$bit < 18} {incr bit} {
    lappend bits [input_signal "u_threads.done_result\[$bit\]\$" "next done_result\[$bit\]"]
  }
  lassign [pair_levels $bits nand nor] level2 odd
  set level3 {}
  foreach pair [lindex [pair_nearest $level2] 0] {
    lappend level3 [place_gate nand "eight result bits, inverted" $pair]
  }
  require {[llength $level3] == 2 && [llength $odd] == 1} "the compare tree does not cover 17 bits"
  set upper [place_gate nor "sixteen result bits" $level3]
  set not_reserved [place_gate nand "no reserved code" [list $upper [lindex $odd 0]]]
  set leaf_input [input_signal {u_threads.done_leaf$} "next done_leaf"]
  set leaf_pin [[register_by_name {u_threads.done_leaf$}] findITerm D]
  set gated [place_gate mux "next leaf flag, cleared on a reserved result" [list $leaf_input $not_reserved] \
               eco1_done_leaf_next [list [lindex $leaf_input 1]]]
  move_loads [list $leaf_pin] $gated
} else {
  lassign [pair_levels $result_bits nor nand] level2 odd
  set level3 {}
  foreach pair [lindex [pair_nearest $level2] 0] {
    lappend level3 [place_gate nor "eight result bits" $pair]
  }
  require {[llength $level3] == 2 && [llength $odd] == 1} "the compare tree does not cover 17 bits"
  set odd_bit [place_gate inv "odd result bit, true polarity" $odd]

  # The AO22 used as an AND keeps its second pair on the group's tie net.
  set upper [lindex $level3 0]
  set lower [lindex $level3 1]
  set lower_odd [place_gate mux "nine result bits" [list $lower $odd_bit]]
  if {$place eq "outputs"} {
    # The last AO22 takes the inverted leaf flag on both inputs of one pair, so that it gives
    # leaf_n | (upper & lower) with no further gate.
    set leaf_signal [list $leaf_net [inst_point $leaf_flop] done_leaf_n]
    set load_points {}
    foreach iterm $leaf_loads {
      lappend load_points [inst_point [$iterm getInst]]
    }
    set gated [place_gate mux "leaf flag, cleared on a reserved result" \
                 [list $leaf_signal $leaf_signal $upper $lower_odd] eco1_done_leaf_n $load_points]
    move_loads $leaf_loads $gated
  } else {
    # Each way's write enable is ANDed with the compare. This form also stops a clear while a
    # reserved result waits in the register, so it has fewer gates than a correct one and
    # its timing is a lower bound.
    set not_reserved [place_gate nand "no reserved code" [list $upper $lower_odd]]
    foreach inst [[block] getInsts] {
      if {![[$inst getMaster] isBlock] || [$inst findITerm wen_in] eq "NULL"
          || ![string match *u_cache_way* [$inst getName]]} {
        continue
      }
      set pin [$inst findITerm wen_in]
      set driver [inst_point $inst]
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [inst_point [$iterm getInst]]
        }
      }
      set enable [list [$pin getNet] $driver "write enable of [$inst getName]"]
      set gated [place_gate mux "write enable of one way" [list $enable $not_reserved] "" \
                   [list [inst_point $inst]]]
      move_loads [list $pin] $gated
    }
  }
}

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

# FILL
# No cell moved, so the fill of release 1.0 still closes every gap.
global_connect
check_placement -verbose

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
write_eco_report $eco_results/eco1.rpt $rerouted [list "place $place"]
