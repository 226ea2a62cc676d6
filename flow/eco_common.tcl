# ECO QUERIES
# Shared by the ECO scripts on a routed database. Registers are found by their RTL names, and
# every net that a script rewires is kept for the incremental route.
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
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
proc signal_points {signals} {
  set points {}
  foreach signal $signals {
    lappend points [lindex $signal 1]
  }
  return $points
}

# Whether a cell's output reaches a pin through at most depth further cells.
proc reaches_pin {inst pin depth} {
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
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
# few cells of the enable's hold path back to its own D pin.
proc fill_loads {flop net} {
  set d_pin [$flop findITerm D]
  set loads {}
  foreach iterm [$net getITerms] {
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
# The spare cell stage names each spare GROUP_KIND. A spare that is taken leaves the free list
# and may be rewired.
set free_spares [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^(spare_[0-9]+)_(nand|nor|inv|buf|mux)$} [$inst getName] -> group kind]} {
    dict lappend free_spares $kind $inst
  }
}

proc take_spare {kind x y} {
  global free_spares
  set best ""
  foreach inst [dict get $free_spares $kind] {
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  require {$best ne ""} "no free spare $kind"
  set inst [lindex $best 0]
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
  $inst setDoNotTouch 0
  return $inst
}

# REWIRING
# The cell's first inputs leave their nets (a spare's tie net) for the given signals, in pin
# order, and the rest stay tied. The output drives a new net. Returns the new signal.
set used {}
set touched_nets {}
proc join_cell {inst function inputs output_name} {
  global used touched_nets
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  require {[llength $pins] >= [llength $inputs]} "[$inst getName] has [llength $pins] inputs, fewer than [llength $inputs]"
  foreach iterm [lrange $pins 0 [expr {[llength $inputs] - 1}]] signal $inputs {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [lindex $signal 0]
    lappend touched_nets [lindex $signal 0]
  }
  set net [odb::dbNet_create [block] $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend touched_nets $net
  set labels {}
  foreach signal $inputs {
    lappend labels [lindex $signal 2]
  }
  lappend used [list $inst "$function ([join $labels {, }])" $inputs $net]
  return [list $net [inst_point $inst] $output_name]
}

# Moves the loads (ITerms) of a net to a new signal.
proc move_loads {loads signal} {
  global touched_nets
  foreach iterm $loads {
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $signal 0]
  }
}

# REPORT
# Each cell used, its group (a spare's) or "added", its function and the distance to the
# nearest other pin of each net that it joins.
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

proc write_eco_report {file rerouted extra} {
  global used free_spares
  set report [open $file w]
  puts $report [format "%-18s %-9s %-22s %-50s %s" cell group master function "nearest pin of each joined net (um)"]
  foreach entry $used {
    lassign $entry inst function inputs net
    set group added
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    set distances {}
    foreach signal $inputs {
      lappend distances "[[lindex $signal 0] getName] [distance_to_net $inst [lindex $signal 0]]"
    }
    lappend distances "[$net getName] [distance_to_net $inst $net]"
    puts $report [format "%-18s %-9s %-22s %-50s %s" [$inst getName] $group [[$inst getMaster] getName] $function \
                    [join [lsort -unique $distances] {, }]]
  }
  puts $report "cells used [llength $used]"
  foreach line $extra {
    puts $report $line
  }
  dict for {kind insts} $free_spares {
    puts $report "spare $kind left [llength $insts]"
  }
  puts $report "nets given new wires [llength $rerouted]: [join $rerouted { }]"
  close $report
}
