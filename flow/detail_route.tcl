source flow/common.tcl
open_stage 10_grt $analysis_corners

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

# ROUTE
flow_hook route 11_drt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $results/11_drt.drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_time_limit $route_time_limit

# VIOLATIONS LEFT
# The nets of a violation that the router leaves lose their wires and are routed again, with
# their neighbours free to move, in at most two more rounds.
proc violating_nets {report} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  return [lmap name $names { string range $name 4 end }]
}

for {set round 1} {$round <= 2} {incr round} {
  set names [violating_nets $results/11_drt.drc.rpt]
  if {![llength $names]} {
    break
  }
  puts "router violations left on [join $names { }], routed again (round $round)"
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    require {$net ne "NULL"} "the violation report names no net $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  flow_hook route 11_drt
  detailed_route -output_drc $results/11_drt.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_time_limit $route_time_limit
}

# TIMING ON EXTRACTED WIRES
# The database and DEF are written first, because extraction drops the router's patches.
save_stage 11_drt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 11_drt
