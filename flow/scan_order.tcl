# SCAN ORDER BY CLOCK LEAF
# A shift link between two leaves of the tree gets little of the common clock path back and
# needs hold buffers at FF, while a link inside one leaf needs almost none. Each chain keeps
# its flops and its ports, and is put in leaf order: the flops of each leaf in their snake
# order, and the leaves in the tree's own order, so that a link between leaves mostly joins
# two leaves of one branch and gets the branch's path back. Branches of one parent follow
# the order in which the snake reaches them on average.
proc scan_input_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[pass_through $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# The pin where the scan output's own branch leaves the last flop's output path: the first
# pin, from the port upward, whose net also feeds other loads or is driven by the flop. Above
# it the path may carry the flop's value to the function too, so it is never moved.
proc scan_out_tap {port} {
  set net [$port getNet]
  set tap $port
  while {1} {
    lassign [driver_and_loads $net] driver loads
    require {$driver ne ""} "[$port getName] has no driver"
    if {$tap ne $port && $loads > 1} {
      return [list $tap $net]
    }
    set inst [$driver getInst]
    if {![pass_through $inst]} {
      return [list $tap $net]
    }
    set tap [$inst findITerm A]
    set net [$tap getNet]
  }
}

# Whether a net reaches another through buffers, inverters and delay cells.
proc passes_to {net target} {
  set pending [list $net]
  set seen [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq $target} {
      return 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] && [pass_through [$iterm getInst]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $seen} {
          lappend seen $output
          lappend pending $output
        }
      }
    }
  }
  return 0
}

# The nets above a leaf net up to its clock port, through buffers and clock gates, root first.
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set path [linsert $path 0 [$net getName]]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# Leaves, each {name path mean_position}, in tree order from the given depth of their paths.
proc tree_order {leaves depth} {
  set groups [dict create]
  foreach leaf $leaves {
    set path [lindex $leaf 1]
    dict lappend groups [expr {$depth < [llength $path] ? [lindex $path $depth] : ""}] $leaf
  }
  set ranked {}
  dict for {key members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    lappend ranked [list $mean $key $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    lassign $group mean key members
    if {$key eq "" || [llength $members] == 1} {
      lappend order {*}[lmap member [lsort -real -index 2 $members] { lindex $member 0 }]
    } else {
      lappend order {*}[tree_order $members [expr {$depth + 1}]]
    }
  }
  return $order
}

# Links between flops of different leaves.
proc crossings {order} {
  set count 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

set report [open $results/scan_order.rpt w]
puts $report [format "%-6s %6s %7s %14s %13s" chain flops leaves "crossings was" "crossings now"]
set chain_index 0
while {[set in_port [[block] findBTerm scan_in\[$chain_index\]]] ne "NULL"} {
  set out_port [[block] findBTerm scan_out\[$chain_index\]]
  require {$out_port ne "NULL"} "no scan_out\[$chain_index\]"

  # Trace the chain as stitched.
  set flops {}
  set first_net ""
  set net [$in_port getNet]
  set seen [dict create]
  while {1} {
    set loads [scan_input_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    require {[llength $loads] == 1} "chain $chain_index: [$net getName] feeds [llength $loads] scan inputs"
    set si [lindex $loads 0]
    if {$first_net eq ""} {
      set first_net [$si getNet]
    }
    set inst [$si getInst]
    require {![dict exists $seen [$inst getName]]} "chain $chain_index: loop at [$inst getName]"
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lassign [scan_out_tap $out_port] tap tail_net
  require {[llength $flops] > 0 && [passes_to [[[lindex $flops end] findITerm QN] getNet] $tail_net]} \
    "chain $chain_index does not end on its last flop"

  # Leaf order.
  set positions [dict create]
  set position 0
  foreach inst $flops {
    dict lappend positions [[[$inst findITerm CLK] getNet] getName] $position
    incr position
  }
  set leaves {}
  dict for {leaf places} $positions {
    lappend leaves [list $leaf [tree_path [[block] findNet $leaf]] \
                      [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}]]
  }
  set rank [dict create]
  set index 0
  foreach leaf [tree_order $leaves 0] {
    dict set rank $leaf $index
    incr index
  }
  set keyed {}
  set position 0
  foreach inst $flops {
    lappend keyed [list [dict get $rank [[[$inst findITerm CLK] getNet] getName]] $position $inst]
    incr position
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  puts $report [format "%-6d %6d %7d %14d %13d" $chain_index [llength $flops] [dict size $positions] \
                  [crossings $flops] [crossings $ordered]]

  # Restitch.
  set freed {}
  set previous $first_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend freed [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[lindex $ordered end] ne [lindex $flops end]} {
    $tap disconnect
    $tap connect $previous
  }
  foreach net $freed {
    sweep_unloaded $net
  }
  incr chain_index
}
close $report
puts [exec cat $results/scan_order.rpt]
