source flow/common.tcl
open_stage 7_place

read_sdc $sdc_file
source $platform/setRC.tcl

# SCAN FLOPS BY CLOCK
set core_clock [lindex $scan_clocks 0]
set ring_clock [lindex $scan_clocks 1]
set by_clock [dict create $core_clock {} $ring_clock {}]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  require {[string match SDFH* $master]} "[$inst getName] is a falling-edge scan flop ($master)"
  set clock [clock_root [$inst findITerm CLK]]
  require {[dict exists $by_clock $clock]} "[$inst getName] is clocked from '$clock'"
  set box [$inst getBBox]
  dict lappend by_clock $clock [list $inst [$box xCenter] [$box yCenter]]
}

# ORDER BY LOCATION
# A chain snakes through bands of rows, along one band and back along the next, going
# north or south. Tcl's sort is stable, so sorting by position along the band and then
# by band gives the snake.
proc snake {flops northward} {
  set band [dbu $::scan_band]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$northward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted { lindex $item 2 }]
}

# Splits flops sorted by x into groups of equal count.
proc stripes {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    lappend groups [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $groups
}

# Each core chain climbs the west half of its stripe and comes down the east half, so it
# starts and ends on the south edge next to its ports.
set chains {}
foreach group [stripes [dict get $by_clock $core_clock] $scan_chains_core] {
  lassign [stripes $group 2] west east
  lappend chains [concat [snake $west 1] [snake $east 0]]
}
lappend chains [snake [dict get $by_clock $ring_clock] 1]
require {[llength $chains] == $scan_chain_ring + 1} "expected [expr {$scan_chain_ring + 1}] chains"

# STITCH
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# The scan flops have QN alone, so every stage inverts the shifted bit. A shift test takes
# the polarity at each flop from its place in the chain.
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]
set index 0
foreach chain $chains {
  set in_port [[block] findBTerm scan_in\[$index\]]
  set out_port [[block] findBTerm scan_out\[$index\]]
  require {$in_port ne "NULL" && $out_port ne "NULL"} "no scan_in or scan_out port for chain $index"

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create [block] scan_in\[$index\]]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${index}_[$inst getId]"]
  }

  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  # The tie and buffers that held the scan output at 0 go once nothing reads them.
  sweep_unloaded $old_net {^(BUF|TIE|HB)}

  puts $report [format "%-6d %-9s %6d  %s .. %s" $index \
                  [expr {$index == $scan_chain_ring ? $ring_clock : $core_clock}] [llength $chain] \
                  [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat $results/scan_chains.rpt]

# SECOND PASS
global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -pad_left $place_pad -pad_right $place_pad

# LEGALIZATION
# The legalizer takes every blockage as hard, so the channels' partial blockages, which
# only steer global placement, are removed first.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
with_output_to_variable unconstrained_report {
  check_setup -unconstrained_endpoints
}
puts $unconstrained_report
require {[string trim $unconstrained_report] eq ""} "unconstrained endpoints after stitching"

report_worst_slack -max
report_tns

# TIMING REPAIR
# Every port that switches gets a buffer of its own, so that the neighbour sees one pin
# and the port's wire is timed to one cell. Slew, load and fanout come next, then setup on
# ideal clocks. Hold waits for the tree.
buffer_ports -buffer_cell $port_buffer

# PORT BUFFERS
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

proc delay_cell_of {name} {
  foreach {pattern master} $::delayed_inputs {
    if {[string match $pattern $name]} {
      return $master
    }
  }
  return ""
}

set delayed 0
foreach bterm [[block] getBTerms] {
  set master [delay_cell_of [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT" && $master ne ""} {
    set buffer [port_buffer $bterm]
    require {$buffer ne ""} "input [$bterm getName] has no port buffer"
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setDoNotTouch 1
    incr delayed
  }
}

# The ring stop's fence takes the ring_out buffers too, so that each bit's register, buffer
# and pin stand together.
set ring_fence [[block] findGroup ring_out]
require {$ring_fence ne "NULL"} "no ring_out fence"
set fenced 0
foreach bterm [[block] getBTerms] {
  if {[string match ring_out_* [$bterm getName]]} {
    set buffer [port_buffer $bterm]
    require {$buffer ne ""} "output [$bterm getName] has no port buffer"
    $ring_fence addInst $buffer
    incr fenced
  }
}
puts "port buffers: $delayed inputs with a delay cell, $fenced ring outputs in the ring fence"

repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

source flow/spare_cells.tcl
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 8_scan_stitch
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
require {$worst >= $place_setup_floor} "setup misses by [format %.1f $worst] ps after placement repair"

save_stage 8_scan_stitch
write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
