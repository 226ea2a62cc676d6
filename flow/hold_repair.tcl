source flow/common.tcl
open_stage 11_drt $hold_corners

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Hold was repaired on global-route estimates, so it is judged again here on extracted wires
# at every corner of sign-off. Delay cells whose paths keep more than the margin without them
# are taken out, paths under the margin are repaired, and only the changed nets are routed again.

# The wires are extracted as the sign-off's tools extract them (flow/extract.tcl), from a DEF
# of the layout as it stands.
proc extract {label} {
  global results
  write_def $results/12_hold_$label.def
  exec env EXTRACT_DEF=$results/12_hold_$label.def EXTRACT_SPEF=$results/12_hold_$label.spef \
    {*}$::env(FLOW_EXTRACT) > $results/12_hold_$label.extract.log 2>@1
  read_spef $results/12_hold_$label.spef
}

# Worst slack over every corner loaded, in ps.
proc worst_slack {side} {
  set worst ""
  foreach scene [sta::scenes] {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

proc worst_hold {} {
  return [worst_slack min]
}

proc worst_setup {} {
  return [worst_slack max]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

proc is_routed_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}}]
}

# Each net's pins and each cell's master, to find what a repair changed.
proc snapshot {} {
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[is_routed_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return [list $nets $cells]
}

# The clock nets must come through unchanged, since the tree was built and judged before.
proc changed_nets {before} {
  set names {}
  foreach net [[block] getNets] {
    if {![is_routed_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      require {[$net getSigType] ne "CLOCK"} "clock net $name was changed"
      lappend names $name
    }
  }
  return $names
}

# New and resized cells are placed legally around the others, which stay where they are.
proc place_new_cells {cells_before} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc route_again {names label} {
  global results signal_layers route_time_limit
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  flow_hook route 12_hold
  detailed_route -output_drc $results/12_hold_$label.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_time_limit $route_time_limit
}

# Delay cells, and plain buffers that hold repair named as its own.
proc is_delay_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match $::delay_cell_pattern "*/$master"]
                || ([string match hold* [$inst getName]] && [string match BUF* $master])}]
}

# Port cells hold the data at the input pins by design and are never taken out.
proc is_port_cell {inst} {
  set net [[$inst findITerm A] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# START
extract start
set report [open $results/12_hold.txt w]
puts $report "start: setup [worst_setup] ps, hold [worst_hold] ps on extracted wires, corners $hold_corners"

# SURPLUS DELAY CELLS
# A delay cell goes when the hold slack behind it, less its own delay, still exceeds the margin
# by the guard on each edge, and setup keeps its margin. The cells with the most slack in hand
# go first, and each later one is judged on the timing without the earlier ones. The router
# estimates each merged net again, which can read its hold a few picoseconds better than its
# wires will give, so the stage extracts and repairs once they are routed.
proc surplus {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set least ""
  foreach edge {rise fall} {
    set delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
    set left [expr {[get_property $output slack_min_$edge] - $delay}]
    if {$least eq "" || $left < $least} {
      set least $left
    }
  }
  return $least
}

flow_hook edit 12_hold
set candidates {}
foreach inst [[block] getInsts] {
  if {![is_delay_cell $inst] || [is_port_cell $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  lappend candidates [list [$inst getName] [surplus [$inst getName]]]
}
set before [snapshot]
set removed 0
set kept 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $entry 0]
  if {[surplus $name] < $hold_margin + $hold_removal_guard || [get_property [get_pins $name/Y] slack_max] < $setup_margin} {
    incr kept
    continue
  }
  set inst [[block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
set merged [changed_nets [lindex $before 0]]
puts $report "surplus: [llength $candidates] delay cells judged, $removed taken out, $kept kept; [llength $merged] nets merged"
if {$removed > 0} {
  route_again $merged removal
  extract removal
}
puts $report "after removal: setup [worst_setup] ps, hold [worst_hold] ps on extracted wires"

# REPAIR ON EXTRACTED WIRES
# The router's own wires are in the parasitics now; whatever misses the margin is repaired
# and routed, then extracted and judged again.
for {set round 1} {$round <= $hold_rounds} {incr round} {
  if {[worst_hold] >= $hold_margin} {
    break
  }
  set before [snapshot]
  repair_hold $hold_margin 12_hold
  place_new_cells [lindex $before 1]
  set touched [changed_nets [lindex $before 0]]
  puts $report "repair round $round: [llength $touched] nets changed"
  if {![llength $touched]} {
    break
  }
  route_again $touched repair$round
  extract repair$round
  puts $report "after round $round: setup [worst_setup] ps, hold [worst_hold] ps on extracted wires"
}

set count 0
foreach inst [[block] getInsts] {
  if {[is_delay_cell $inst]} {
    incr count
  }
}
puts $report "delay cells $count"
close $report
puts [exec cat $results/12_hold.txt]

save_stage 12_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 12_hold
