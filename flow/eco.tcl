source flow/common.tcl
set eco_name $::env(ECO_NAME)
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# A metal ECO on a routed and filled database. The change file (ECO_CHANGE) takes spare
# cells, rewires them and moves loads with the procedures below. No cell is added, removed,
# moved or resized, so only the wiring of the nets whose pins change is made again.

# START
read_db $::env(ECO_START)
flow_hook open $eco_name
read_libraries $analysis_corners
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The loads that the change reads from existing nets are measured on the start's extracted
# wiring, before any pin moves, for the delay prediction.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# QUERIES
proc register_by_name {prefix} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 && [is_register $inst]} {
      lappend found $inst
    }
  }
  require {[llength $found] == 1} "expected one register named $prefix, found [llength $found]"
  return [lindex $found 0]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc output_net {inst} {
  set net [[output_pin $inst] getNet]
  require {$net ne "NULL"} "[$inst getName] drives no net"
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

# A signal is {net point label}: the net, where its driver stands, and a name for the report.
proc register_signal {flop label} {
  return [list [output_net $flop] [inst_point $flop] $label]
}

# The true polarity of a register's output, from a free spare inverter by the register. The
# register's own inverters keep their loads and wiring, which often run far.
proc inverted_signal {flop label} {
  return [place_spare INV "$label, true polarity" [list [register_signal $flop "${label}_n"]] \
            [string map {[ _ ] {}} ${::eco_name}_$label] [inst_point $flop]]
}

proc signal_points {signals} {
  set points {}
  foreach signal $signals {
    lappend points [lindex $signal 1]
  }
  return $points
}

# Whether a cell's output reaches a pin through at most depth further cells.
proc reaches_pin {inst pin depth} {
  foreach iterm [[output_net $inst] getITerms] {
    if {$iterm eq $pin} {
      return 1
    }
    if {$depth > 0 && [$iterm isInputSignal] && ![is_register [$iterm getInst]]
        && ![[[$iterm getInst] getMaster] isBlock] && [reaches_pin [$iterm getInst] $pin [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The loads of a register's output that lead to other logic: neither its scan link nor the
# cells of the enable's hold path back to its own D pin, which must keep the register's value.
proc functional_loads {flop} {
  set d_pin [$flop findITerm D]
  set loads {}
  foreach iterm [[output_net $flop] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[reaches_pin [$iterm getInst] $d_pin 1]} {
      require {[llength [[output_net [$iterm getInst]] getITerms]] == 2} \
        "[[$iterm getInst] getName] drives the hold path of [$flop getName] and other logic"
      continue
    }
    lappend loads $iterm
  }
  require {[llength $loads] > 0} "[$flop getName] drives no load beyond its own hold path"
  return $loads
}

# SPARE CELLS
# The spare cell stage names each group's cells spare_GROUP_NAME and ties every input to the
# group's net spare_GROUP_low. A spare is free while all its inputs are on that net and its
# output drives nothing, so a spare that an earlier ECO used is never taken again.
proc cell_function {master} {
  require {[regexp {^([A-Z]+[0-9]*?)(x|xp)[0-9]} $master -> function]} "no function in cell name $master"
  return $function
}

proc spare_is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low")} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free_spares [dict create]
set spare_total 0
foreach inst [[block] getInsts] {
  if {[regexp {^(spare_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] && ![is_register $inst]
      && [[$inst getMaster] getName] ne $spare_tie} {
    incr spare_total
    if {[spare_is_free $inst $group]} {
      dict lappend free_spares [cell_function [[$inst getMaster] getName]] $inst
    }
  }
}
require {$spare_total > 0} "the start database has no spare cells"

proc take_spare {function point} {
  global free_spares
  lassign $point x y
  set best ""
  if {[dict exists $free_spares $function]} {
    foreach inst [dict get $free_spares $function] {
      lassign [inst_point $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
  }
  require {$best ne ""} "no free spare $function"
  set inst [lindex $best 0]
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $inst]
  $inst setDoNotTouch 0
  return $inst
}

# REWIRING
# Each net that the change reads keeps its load as the start's extraction saw it.
set used {}
set new_nets {}
set touched_nets {}
set added_sinks {}
set moved_loads {}
set existing_loads [dict create]
set clock_slews [dict create]
set start_pins [dict create]
set moved_pins {}

# The change measures every existing net that it will read or load before it moves a pin,
# since the timer's wiring of a net goes stale once a pin joins it: here the output nets of
# the registers that it reads.
proc measure_registers {flops} {
  foreach flop $flops {
    note_existing [output_net $flop]
  }
}

proc note_existing {net} {
  global existing_loads
  set name [$net getName]
  if {[dict exists $existing_loads $name]} {
    return
  }
  require {[llength $::moved_pins] == 0} "net $name was not measured before the change began"
  dict set ::start_pins $name [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  with_output_to_variable text {report_net -digits 4 $name}
  require {[regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s} $text -> low high]} \
    "no capacitance of net $name in the timer's report"
  dict set existing_loads $name [expr {$high eq "" ? $low : max($low, $high)}]
  set inst [[net_driver $net] getInst]
  if {[is_register $inst]} {
    dict set ::clock_slews [$inst getName] [get_property [get_pins [$inst getName]/CLK] slew_max]
  }
}

# The cell's input pins, in the order of their names (A1 A2 B1 B2 of an AOI22), leave the
# group's tie net for the given signals. The output drives a new net, which is returned as
# a signal.
proc join_cell {inst role inputs output_name} {
  global used touched_nets added_sinks new_nets
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  set pins [lmap pin [lsort -index 0 $pins] {lindex $pin 1}]
  require {[llength $pins] == [llength $inputs]} \
    "[$inst getName] has [llength $pins] inputs, [llength $inputs] given"
  set labels {}
  foreach iterm $pins signal $inputs {
    set net [lindex $signal 0]
    if {[lsearch -exact $new_nets $net] < 0} {
      note_existing $net
    }
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend touched_nets $net
    lappend added_sinks $iterm
    lappend ::moved_pins $iterm
    lappend labels [lindex $signal 2]
  }
  require {[[block] findNet $output_name] eq "NULL"} "net $output_name exists already"
  set net [odb::dbNet_create [block] $output_name]
  [output_pin $inst] connect $net
  lappend touched_nets $net
  lappend new_nets $net
  lappend used [list $inst $role $labels $net]
  return [list $net [inst_point $inst] $output_name]
}

# The nearest free spare of a function to a point, joined to the signals.
proc place_spare {function role inputs output_name point} {
  return [join_cell [take_spare $function $point] $role $inputs $output_name]
}

proc move_loads {loads signal} {
  global touched_nets moved_loads
  foreach iterm $loads {
    note_existing [$iterm getNet]
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $signal 0]
    lappend moved_loads $iterm
    lappend ::moved_pins $iterm
  }
}

# THE CHANGE
source $::env(ECO_CHANGE)
require {[llength $used] > 0 && [llength $moved_loads] > 0} "the change used no spare or moved no load"

# METAL ONLY
# Every start cell keeps its master, place and orientation, and no cell is added.
require {[llength [[block] getInsts]] == [dict size $start_cells]} \
  "the change added or removed cells: [llength [[block] getInsts]] against [dict size $start_cells]"
foreach inst [[block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  require {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] eq $now} \
    "cell [$inst getName] is new, moved or resized"
}

# DELAY PREDICTION INPUT
# Every net of the change with its driver, the pins that the change put on it, its load
# before the change and the moved loads, for the spare budget's model.
proc pin_line {kind net iterm} {
  set inst [$iterm getInst]
  lassign [inst_point $inst] x y
  return [join [list $kind [$net getName] [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                  [format %.3f [microns $x]] [format %.3f [microns $y]]] "\t"]
}

set budget [open $eco_results/budget.tsv w]
puts $budget "# Nets of the $eco_name change, written by the ECO stage before routing"
set described {}
proc describe_net {net} {
  global described budget existing_loads
  if {[lsearch -exact $described $net] >= 0} {
    return
  }
  lappend described $net
  set driver [net_driver $net]
  set inst [$driver getInst]
  if {[is_register $inst]} {
    require {[dict exists $::clock_slews [$inst getName]]} "no clock slew measured for [$inst getName]"
    set clock_slew [dict get $::clock_slews [$inst getName]]
    puts $budget "[pin_line driver $net $driver]\tclock_slew_ps=[format %.2f $clock_slew]"
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![regexp {^spare_[0-9]+_low$} [[$iterm getNet] getName]]} {
        lappend inputs "[[$iterm getMTerm] getName]:[[$iterm getNet] getName]"
        describe_net [$iterm getNet]
      }
    }
    puts $budget "[pin_line driver $net $driver]\tinputs=[join $inputs ,]"
  }
  if {[dict exists $existing_loads [$net getName]]} {
    puts $budget "existing\t[$net getName]\t-\t-\t-\t-\t-\tload_ff=[format %.4f [dict get $existing_loads [$net getName]]]"
    foreach iterm [dict get $::start_pins [$net getName]] {
      if {[$iterm getNet] eq $net} {
        puts $budget "[pin_line old $net $iterm]\t-"
      }
    }
  }
}
foreach entry $used {
  describe_net [lindex $entry 3]
}
foreach iterm $added_sinks {
  puts $budget "[pin_line sink [$iterm getNet] $iterm]\t-"
}
foreach iterm $moved_loads {
  puts $budget "[pin_line end [$iterm getNet] $iterm]\t-"
}
close $budget

# Pins that the path reports go through: the moved loads, and each used cell's output.
set paths [open $eco_results/paths.txt w]
foreach iterm $moved_loads {
  puts $paths "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach entry $used {
  set inst [lindex $entry 0]
  puts $paths "cell [$inst getName]/[[[output_pin $inst] getMTerm] getName]"
}
close $paths

# ROUTE
# Only the nets whose pins changed lose their wires: the change's inputs, the tie nets that
# gave up pins, the nets of the moved loads and the new nets. The router may still move
# neighbours.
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
flow_hook route $eco_name
detailed_route -output_drc $eco_results/${eco_name}_drt.drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_time_limit $route_time_limit

# FILL
# No cell moved, so the release's fill still closes every gap.
global_connect
check_placement -verbose

# FINAL
flow_hook save $eco_name
write_db $eco_results/final.odb
write_def $eco_results/final.def
write_verilog -remove_cells $filler_masters $eco_results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPORT
# Each spare used with its group, band, role and the distance to the nearest other pin of
# each net that it joins, then the free spares of each band.
proc distance_to_net {inst net} {
  lassign [inst_point $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [inst_point [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? "-" : [format %.1f [microns $best]]}]
}

proc band_of {inst} {
  global spare_bands
  set top [[[block] getCoreArea] yMax]
  set depth [microns [expr {$top - [lindex [inst_point $inst] 1]}]]
  foreach {band height count} $spare_bands {
    if {$depth < $height} {
      return $band
    }
    set depth [expr {$depth - $height}]
  }
  return [lindex $spare_bands end-2]
}

set report [open $eco_results/$eco_name.rpt w]
puts $report [format "%-18s %-9s %-7s %-24s %-44s %s" cell group band master role "nearest pin of each joined net (um)"]
foreach entry $used {
  lassign $entry inst role labels net
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  set distances {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
        && ![regexp {^spare_[0-9]+_low$} [[$iterm getNet] getName]]} {
      lappend distances "[[$iterm getNet] getName] [distance_to_net $inst [$iterm getNet]]"
    }
  }
  puts $report [format "%-18s %-9s %-7s %-24s %-44s %s" [$inst getName] $group [band_of $inst] \
                  [[$inst getMaster] getName] "$role ([join $labels {, }])" [join [lsort -unique $distances] {, }]]
}
puts $report "spares used [llength $used]"
set left [dict create]
dict for {function insts} $free_spares {
  foreach inst $insts {
    dict incr left "[band_of $inst] $function"
  }
}
foreach {band height count} $spare_bands {
  set line {}
  foreach key [lsort [dict keys $left "$band *"]] {
    lappend line "[lindex $key 1] [dict get $left $key]"
  }
  puts $report "free spares, $band band: [join $line {, }]"
}
puts $report "moved loads [llength $moved_loads]: [join [lmap iterm $moved_loads {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] { }]"
puts $report "nets given new wires [llength $rerouted]: [join $rerouted { }]"
close $report
