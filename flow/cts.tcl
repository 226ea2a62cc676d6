source flow/common.tcl
open_stage 8_scan_stitch $analysis_corners

read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well ahead of the
# flops, which costs hold buffers on every macro input. Their clock pins are taken off
# the clock net here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_root $iterm] ne ""} {
      lappend macro_clock_pins [list $iterm [clock_root $iterm]]
    }
  }
}
require {[llength $macro_clock_pins] == $macro_clock_pin_count} \
  "expected $macro_clock_pin_count macro clock pins, found [llength $macro_clock_pins]"
foreach pair $macro_clock_pins {
  [lindex $pair 0] disconnect
}

# SPARE FLOPS
# The spare flops are taken off the clock nets too, so that the tree is built and balanced
# for the design's registers alone. Each is hung on the nearest leaf of its clock afterwards.
set spare_clock_pins {}
set spare_leaves {}
foreach inst [[block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clock_pins [list $iterm [clock_root $iterm]]
    $iterm disconnect
  }
}

# CLOCK BUFFER KEEP-OUTS
# No clock buffer in the channel of a facing macro pair (cache ways and node banks), where
# the macro inputs and their hold buffers crowd and the supply drop peaks.
proc facing_channels {} {
  set by_master [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend by_master [[$inst getMaster] getName] [list [[$inst getBBox] xMin] $inst]
    }
  }
  set channels {}
  dict for {master macros} $by_master {
    foreach {west east} [lmap item [lsort -integer -index 0 $macros] { lindex $item 1 }] {
      require {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} \
        "[$west getName] and [$east getName] are no facing pair"
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      lappend channels [list [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
                          [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
    }
  }
  return $channels
}

# Buffers and inverters of the clock trees, found from the clock ports through buffers,
# inverters and clock gates.
proc clock_tree_cells {} {
  set nets {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::cts_clocks} {
      lappend nets [$bterm getNet]
    }
  }
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {![string match ICG* $master]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock tree cells whose centre lies in one of the boxes.
proc clock_cells_in {boxes} {
  set found {}
  foreach inst [clock_tree_cells] {
    set box [$inst getBBox]
    foreach channel $boxes {
      lassign $channel left bottom right top
      if {[$box xCenter] > $left && [$box xCenter] < $right && [$box yCenter] > $bottom && [$box yCenter] < $top} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set channels [facing_channels]
set keep_outs {}
foreach box $channels {
  lappend keep_outs [odb::dbBlockage_create [block] {*}$box]
}

# TREES
clock_tree_synthesis -max_skew $cts_max_skew

# HANG THE MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own just outside the channel, at the pin's x,
# on the side of the channel nearest the pin inside the core. The buffer is fed by a small
# tap buffer beside the driver of a tree net, so the tree net only sees one more pin. The
# tap joins the net, from the parent of the nearest ungated leaf up towards the root, and
# takes the size that put the pin nearest its target at SS: macro_clock_lead ahead of the
# registers' mean arrival. The macros' inputs then need less hold delay, and their read
# data, the slowest paths into registers, gains the lead. The long wire up a cache pair's
# channel is paid for by joining the tree higher.
proc ungated_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Late rising arrival at an odb pin, in ps.
proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# The net and the nets above it up to the clock port, through buffers alone.
proc nets_above {net} {
  set chain {}
  while {$net ne "NULL"} {
    lappend chain $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

set leaves {}
foreach net [[block] getNets] {
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {$driver ne "" && [llength $registers] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set root [ungated_root $net]
    if {$root ne ""} {
      set box [[$driver getInst] getBBox]
      lappend leaves [list [$driver getInst] $root [$box xCenter] [$box yCenter]]
    }
  }
}

# The targets count from the mean arrival at every register of the clock, those behind clock
# gates too, as the port budgets do.
set all_register_pins [dict create]
foreach inst [[block] getInsts] {
  if {[is_register $inst]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL" && [clock_root $iterm] ne ""} {
      dict lappend all_register_pins [clock_root $iterm] $iterm
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [dict create]
dict for {clock pins} $all_register_pins {
  dict set target $clock [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins]}]
}

set report [open $results/macro_clocks.rpt w]
set core [[block] getCoreArea]
foreach pair $macro_clock_pins {
  lassign $pair iterm clock
  set pin [$iterm getBBox]
  set site_x [$pin xCenter]
  set site_y ""
  foreach channel $channels {
    lassign $channel left bottom right top
    if {abs($site_x - $left) < [dbu 1.0] || abs($site_x - $right) < [dbu 1.0]} {
      set above [expr {$top + [dbu $row_height]}]
      set below [expr {$bottom - 2 * [dbu $row_height]}]
      if {$top - [$pin yCenter] < [$pin yCenter] - $bottom && $above < [$core yMax]} {
        set site_y $above
      } else {
        set site_y $below
      }
    }
  }
  require {$site_y ne ""} "[$iterm getName] does not face a channel"

  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst root x y
    if {$root ne $clock} {
      continue
    }
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf_inst $distance]
    }
  }
  require {$best ne ""} "no leaf of the $clock tree near [$iterm getName]"
  set candidates [nets_above [[[lindex $best 0] findITerm A] getNet]]

  $iterm connect [lindex $candidates 0]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$iterm getName]] \
                -location [list [microns $site_x] [microns $site_y]] \
                -buffer_name clkbuf_macro -net_name clknet_macro]
  set buffer_input [[[block] findInst [get_full_name $buffer]] findITerm A]
  set tap [insert_buffer -buffer_cell [lindex $macro_tap_buffers 0] -load_pins [list [$buffer_input getName]] \
             -buffer_name clkbuf_macro_tap -net_name clknet_macro_tap]
  set tap [[block] findInst [get_full_name $tap]]
  set tap_input [$tap findITerm A]

  set choice ""
  foreach net [lrange $candidates 0 $macro_clock_levels] {
    set source [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getBBox] : ""}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [[$other getInst] getBBox]
      }
    }
    $tap_input disconnect
    $tap_input connect $net
    $tap setLocation [$source xCenter] [$source yCenter]
    foreach size $macro_tap_buffers {
      $tap swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss [expr {abs([late_arrival $iterm] - ([dict get $target $clock] - $macro_clock_lead))}]
      if {$choice eq "" || $miss < [lindex $choice 1]} {
        set choice [list $net $miss $size [$source xCenter] [$source yCenter]]
      }
    }
  }
  lassign $choice net miss size x y
  $tap_input disconnect
  $tap_input connect $net
  $tap setLocation $x $y
  $tap swapMaster [[ord::get_db] findMaster $size]
  estimate_parasitics -placement
  puts $report [format "%-52s %-24s %-20s %8.1f ps (registers %6.1f ps)" [$iterm getName] \
                  [$net getName] $size [late_arrival $iterm] [dict get $target $clock]]
}

# BUS INPUT STAGE
# The first bus stage samples bus_in, whose minimum input delay is 0, so each bit needs as
# much hold delay as the stage is clocked after the reference register. Its leaf buffers
# get a tap of their own, which joins the tree where the stage's mean arrival lands
# nearest bus_in_clock_lead ahead of the registers' mean at SS. The lead stays inside the
# sign-off's window for registers on port paths.
proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins]}]
}

# A stage register on a leaf that also clocks other sinks moves to the nearest leaf of the
# stage's own.
set bus_leaves {}
set bus_clock_pins {}
set strays {}
foreach net [[block] getNets] {
  set driver ""
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match $bus_in_stage [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      incr others
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    continue
  }
  if {$others == 0 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend bus_leaves [$driver getInst]
    lappend bus_clock_pins {*}$sinks
  } else {
    lappend strays {*}$sinks
  }
}
require {[llength $bus_leaves]} "no leaf of the bus input stage's own"
foreach iterm $strays {
  set box [[$iterm getInst] getBBox]
  set best ""
  foreach leaf $bus_leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xCenter] - [$box xCenter]) + abs([$leaf_box yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  $iterm disconnect
  $iterm connect [[[lindex $best 0] findITerm Y] getNet]
  lappend bus_clock_pins $iterm
}
puts "bus input stage: [llength $bus_clock_pins] registers on [llength $bus_leaves] leaves, [llength $strays] moved"

set parent_net [[[lindex $bus_leaves 0] findITerm A] getNet]
set candidates [nets_above $parent_net]
set old_parents [lsort -unique [lmap inst $bus_leaves { [$inst findITerm A] getNet }]]
set leaf_inputs {}
set sum_x 0
set sum_y 0
foreach inst $bus_leaves {
  set input [$inst findITerm A]
  $input disconnect
  $input connect $parent_net
  lappend leaf_inputs [$input getName]
  set box [$inst getBBox]
  incr sum_x [$box xCenter]
  incr sum_y [$box yCenter]
}
set tap_x [expr {$sum_x / [llength $bus_leaves]}]
set tap_y [expr {$sum_y / [llength $bus_leaves]}]
set tap [insert_buffer -buffer_cell [lindex $bus_in_tap_buffers 0] -load_pins $leaf_inputs \
           -location [list [microns $tap_x] [microns $tap_y]] -buffer_name clkbuf_bus_in -net_name clknet_bus_in]
set tap [[block] findInst [get_full_name $tap]]
set tap_input [$tap findITerm A]
set bus_target [expr {[dict get $target clk] - $bus_in_clock_lead}]

set choice ""
foreach net [lrange [lrange $candidates 0 end-$bus_in_clock_top_levels] 0 $bus_in_clock_levels] {
  $tap_input disconnect
  $tap_input connect $net
  foreach size $bus_in_tap_buffers {
    $tap swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set arrival [mean_arrival $bus_clock_pins]
    set miss [expr {abs($arrival - $bus_target)}]
    puts [format "bus input tap: %-24s %-20s %8.1f ps" [$net getName] $size $arrival]
    if {$choice eq "" || $miss < [lindex $choice 1]} {
      set choice [list $net $miss $size]
    }
  }
}
lassign $choice net miss size
$tap_input disconnect
$tap_input connect $net
$tap swapMaster [[ord::get_db] findMaster $size]

# Tree buffers that fed the stage's leaves alone now drive nothing.
foreach old_parent $old_parents {
  sweep_unloaded $old_parent
}
estimate_parasitics -placement
puts $report [format "%-52s %-24s %-20s %8.1f ps (target %6.1f ps, %d registers on %d leaves)" $bus_in_stage \
                [$net getName] $size [mean_arrival $bus_clock_pins] $bus_target [llength $bus_clock_pins] \
                [llength $bus_leaves]]
close $report

foreach pair $spare_clock_pins {
  lassign $pair iterm clock
  set box [[$iterm getInst] getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst root x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$root eq $clock && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $leaf_inst $distance]
    }
  }
  require {$best ne ""} "no leaf of the $clock tree for [$iterm getName]"
  $iterm connect [[[lindex $best 0] findITerm Y] getNet]
  lappend spare_leaves [lindex $best 0]
}
puts "spare flops: [llength $spare_clock_pins] hung on leaves"

# TREE LEGALIZATION
# The builder leaves its cells overlapping. They and the macro clock buffers are legalized
# with the keep-outs in place and the cells in the channels held, so that no tree cell
# slips into a channel and no channel cell is pushed out. Clock gates, which the builder
# may have resized, stay free. The tree's cells then stay where they are, also through
# later repairs.
set held {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left bottom right top
    if {[$inst getPlacementStatus] eq "PLACED" && [$box xCenter] > $left && [$box xCenter] < $right
        && [$box yCenter] > $bottom && [$box yCenter] < $top} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [clock_tree_cells] {
  $inst setPlacementStatus FIRM
}
foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}
require {[llength [clock_cells_in $channels]] == 0} \
  "the tree put buffers in macro channels: [lrange [clock_cells_in $channels] 0 9]"
check_placement -verbose

source flow/scan_order.tcl

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again over the first ones.
set ::clock_tree_built 1
flow_hook tree 9_cts
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# LEAVES WITH SPARE FLOPS
# A leaf that took spare flops drives more wire than the builder sized it for. Its buffer
# steps up through the listed sizes until every clock pin on it switches within the bound.
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A stepped-up buffer can overlap its neighbours, so it is legalized with the repair below and
# held again after it.
set resized_leaves {}
foreach leaf [lsort -unique $spare_leaves] {
  set net [[$leaf findITerm Y] getNet]
  set before [[$leaf getMaster] getName]
  set sizes [lrange $spare_leaf_buffers [expr {[lsearch -exact $spare_leaf_buffers [[$leaf getMaster] getName]] + 1}] end]
  set slew [leaf_slew $net]
  while {$slew > $spare_leaf_slew && [llength $sizes]} {
    $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
    set sizes [lrange $sizes 1 end]
    estimate_parasitics -placement
    set slew [leaf_slew $net]
  }
  require {$slew <= $spare_leaf_slew} \
    "[$net getName] with spare flops switches in [format %.1f $slew] ps at [[$leaf getMaster] getName]"
  if {[[$leaf getMaster] getName] ne $before} {
    lappend resized_leaves $leaf
    $leaf setPlacementStatus PLACED
    puts [format "spare flop leaf %s: %s to %s, %.1f ps" [$net getName] $before [[$leaf getMaster] getName] $slew]
  }
}

puts "spare flop leaves resized: [llength $resized_leaves]"

# REPAIR
# Setup first, then power recovery on the slack beyond the design margin, then hold, so that
# hold delay is sized against the recovered cells.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -recover_power 100 -setup_margin $recover_power_margin
repair_hold $hold_margin

# Hold repair can leave a small delay cell driving macro input pins past the slew limit. The
# buffers that mend it can take hold slack from a short path again, so hold is repaired last.
repair_design
repair_hold $hold_margin
detailed_placement
foreach leaf $resized_leaves {
  $leaf setPlacementStatus FIRM
}
check_placement -verbose

# CHECKS
require {[llength [clock_cells_in $channels]] == 0} \
  "clock buffers in macro channels after repair: [lrange [clock_cells_in $channels] 0 9]"

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 9_cts

save_stage 9_cts
