# SPARE CELLS
# Groups of gates and scan flops on a grid over the core, and between its points where the
# placed logic is dense, for a later fix in metal alone. A point that falls on a macro, its
# halo or a bus stage fence moves to the nearest free point, and a group that lands on
# another one's spot is dropped. Every input is tied low
# and outputs stay open. The flops join their clock net here, and the clock tree stage hangs
# them on the nearest leaf once the tree is built.
proc blocked_boxes {} {
  set boxes {}
  set halo [dbu $::macro_halo]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc is_free {x y boxes margin} {
  set core [[block] getCoreArea]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
      || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 0
    }
  }
  return 1
}

# Nearest free point on rings of growing size around (x, y), in steps of one micron.
proc nearest_free {x y boxes margin} {
  set step [dbu 1.0]
  for {set ring 0} {$ring < 100} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[is_free $px $py $boxes $margin]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  error "no free point near ([microns $x], [microns $y])"
}

proc spare_net {name} {
  set net [[block] findNet $name]
  require {$net ne "NULL"} "no net $name for the spare flops"
  return $net
}

set clock_nets [dict create]
foreach clock $spare_flop_clocks {
  set bterm [[block] findBTerm $clock]
  require {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} "no clock port $clock"
  dict set clock_nets $clock [$bterm getNet]
}

# Registers of each clock, by place. A group takes a flop of a clock only where a register
# of that clock lies within reach, so the ring clock's spares stay by the ring logic.
set registers_of [dict create]
foreach inst [[block] getInsts] {
  if {[is_register $inst]} {
    set box [$inst getBBox]
    dict lappend registers_of [clock_root [$inst findITerm CLK]] [list [$box xCenter] [$box yCenter]]
  }
}

proc register_near {clock x y} {
  set reach [dbu $::spare_reach]
  foreach point [dict get $::registers_of $clock] {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

set core [[block] getCoreArea]
set boxes [blocked_boxes]
set margin [dbu $spare_margin]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set sites {}

proc add_site {x y kind} {
  foreach site $::sites {
    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < [dbu $::spare_min_spacing]} {
      return 0
    }
  }
  lappend ::sites [list $x $y $kind]
  return 1
}

# BASE GRID
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lassign [nearest_free $x $y $boxes $margin] x y
    add_site $x $y base
  }
}

# DENSE TILES
# A tile spans the four base points around each inner corner of the grid. Its density is
# the count of placed logic cells over its free area (outside macros, halos and fences),
# against the same over the whole core. Cells in fences and halos count for neither.
set step [dbu 1.0]
set free_total 0
set tile_free [dict create]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![is_free $x $y $boxes 0]} {
      continue
    }
    incr free_total
    set column [expr {int(floor(($x - [$core xMin]) / $pitch_x - 0.5))}]
    set row [expr {int(floor(($y - [$core yMin]) / $pitch_y - 0.5))}]
    if {$column >= 0 && $column < $spare_columns - 1 && $row >= 0 && $row < $spare_rows - 1} {
      dict incr tile_free "$column $row"
    }
  }
}
set cells_total 0
set tile_cells [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {![is_free $x $y $boxes 0]} {
    continue
  }
  incr cells_total
  set column [expr {int(floor(($x - [$core xMin]) / $pitch_x - 0.5))}]
  set row [expr {int(floor(($y - [$core yMin]) / $pitch_y - 0.5))}]
  if {$column >= 0 && $column < $spare_columns - 1 && $row >= 0 && $row < $spare_rows - 1} {
    dict incr tile_cells "$column $row"
  }
}
require {$free_total > 0 && $cells_total > 0} "no placed logic cells for the spare density"
set mean_density [expr {double($cells_total) / $free_total}]
set tile_area [expr {[microns [expr {round($pitch_x)}]] * [microns [expr {round($pitch_y)}]]}]
set densities {}
set candidates {}
for {set row 0} {$row < $spare_rows - 1} {incr row} {
  for {set column 0} {$column < $spare_columns - 1} {incr column} {
    set free [expr {[dict exists $tile_free "$column $row"] ? [dict get $tile_free "$column $row"] : 0}]
    set count [expr {[dict exists $tile_cells "$column $row"] ? [dict get $tile_cells "$column $row"] : 0}]
    set ratio [expr {$free > 0 ? $count / ($free * $mean_density) : 0.0}]
    lappend densities [format "tile %d %d free %.0f um2 cells %d density %.2f" $column $row $free $count $ratio]
    if {$free >= $spare_dense_free * $tile_area} {
      lappend candidates [list $ratio $column $row]
    }
  }
}

# Each band of the floorplan first gets its densest tiles until it holds the plan's least
# count of groups. Then every tile over the density ratio gets a group, and the densest tiles
# below it make up the plan's count of dense groups, so that a sparser netlist keeps the plan
# whole.
proc band_of {y} {
  set top [[block] getCoreArea]
  set top [$top yMax]
  foreach {name height least} $::spare_bands {
    set bottom [expr {$top - [dbu $height]}]
    if {$y >= $bottom && $y < $top} {
      return $name
    }
    set top $bottom
  }
  return ""
}

proc tile_site {column row} {
  set x [expr {round([$::core xMin] + ($column + 1) * $::pitch_x)}]
  set y [expr {round([$::core yMin] + ($row + 1) * $::pitch_y)}]
  return [nearest_free $x $y $::boxes $::margin]
}

set ranked [lsort -real -decreasing -index 0 $candidates]
set dense_sites 0
foreach {band height least} $spare_bands {
  set count [llength [lsearch -all [lmap site $sites { band_of [lindex $site 1] }] $band]]
  foreach candidate $ranked {
    if {$count >= $least} {
      break
    }
    lassign [tile_site [lindex $candidate 1] [lindex $candidate 2]] x y
    if {[band_of $y] eq $band && [add_site $x $y dense]} {
      incr count
      incr dense_sites
    }
  }
}
foreach candidate $ranked {
  lassign $candidate ratio column row
  if {$ratio < $spare_dense_ratio && $dense_sites >= $spare_dense_least} {
    break
  }
  lassign [tile_site $column $row] x y
  if {[add_site $x $y dense]} {
    incr dense_sites
  }
}

# Existing cells are held while the spares are legalized, so that only the spares move.
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set spares {}
set index 0
foreach site $sites {
  lassign $site x y kind
  set group spare_$index
  set tie_net [odb::dbNet_create [block] ${group}_low]
  set members {}

  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $spare_tie] ${group}_tie]
  [$tie findITerm L] connect $tie_net
  lappend members $tie

  foreach {name master} $spare_gates {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${group}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }

  foreach clock $spare_flop_clocks {
    if {![register_near $clock $x $y]} {
      continue
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $spare_flop] ${group}_flop_$clock]
    foreach pin {D SE SI} {
      [$inst findITerm $pin] connect $tie_net
    }
    [$inst findITerm CLK] connect [dict get $clock_nets $clock]
    lappend members $inst
  }

  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  incr index
}
global_connect

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Gates and ties are kept from repair and resizing. The flops stay free, since the clock
# tree builder stops at a flop that it may not touch.
foreach inst $spares {
  if {![is_register $inst]} {
    $inst setDoNotTouch 1
  }
}

set report [open $results/spare_cells.rpt w]
puts $report [format "mean logic cells per free um2 %.3f" $mean_density]
foreach line $densities {
  puts $report $line
}
puts $report [format "%-10s %-6s %9s %9s" group kind x_um y_um]
set index 0
foreach site $sites {
  lassign $site x y kind
  puts $report [format "%-10s %-6s %9.2f %9.2f" spare_$index $kind [microns $x] [microns $y]]
  incr index
}
puts $report "groups [llength $sites], cells [llength $spares]"
close $report
puts "spare cells: [llength $sites] groups, [llength $spares] cells"
