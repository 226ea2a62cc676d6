source flow/settings.tcl

set layout [expr {[info exists ::env(GRID_LAYOUT)] ? $::env(GRID_LAYOUT) : "$results/final.odb"}]
set report [expr {[info exists ::env(GRID_REPORT)] ? $::env(GRID_REPORT) : "$results/grid.rpt"}]
set sources [expr {[info exists ::env(GRID_SOURCES)] ? $::env(GRID_SOURCES) : "signoff/rlu_slice.toml"}]
set bump_pitch 50.0                           ;# as scripts/ir_sources.py places the bumps
set pad_size 16.0

proc fail {message} {
  puts stderr "power_grid: $message"
  exit 1
}

foreach file [list $layout $sources] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# The cut layer of a via and its array: cut size, cut pitch (zero for a single cut), rows
# and columns.
proc via_array {via} {
  set xs {}
  set ys {}
  set cut ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      continue
    }
    set cut [$layer getName]
    set size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    lappend xs [expr {[$box xMin] + [$box xMax]}]
    lappend ys [expr {[$box yMin] + [$box yMax]}]
  }
  if {$cut eq ""} {
    fail "via [$via getName] has no cut"
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pitch_x [expr {[llength $xs] > 1 ? ([lindex $xs 1] - [lindex $xs 0]) / 2 : 0}]
  set pitch_y [expr {[llength $ys] > 1 ? ([lindex $ys 1] - [lindex $ys 0]) / 2 : 0}]
  return [list $cut {*}$size $pitch_x $pitch_y [llength $ys] [llength $xs]]
}

# SHAPES
# Wires of the supply nets by layer, and their vias by cut layer.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fail "$layout has no supply net"
}
set wires [dict create]
set vias [dict create]
set patches [dict create]
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set name [$via getName]
        if {![info exists via_arrays($name)]} {
          set via_arrays($name) [via_array $via]
        }
        dict lappend vias [lindex $via_arrays($name) 0] [lrange $via_arrays($name) 1 end]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      if {max($dx, $dy) < 10 * min($dx, $dy)} {
        dict incr patches $layer
        continue
      }
      if {$dx >= $dy} {
        dict lappend wires $layer [list [$net getName] H $dy [expr {([$box yMin] + [$box yMax]) / 2}] $dx]
      } else {
        dict lappend wires $layer [list [$net getName] V $dx [expr {([$box xMin] + [$box xMax]) / 2}] $dy]
      }
    }
  }
}

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return $ranked
}

# STRAPS
# A strap takes every track whose wire of least width would come closer to it than the
# layer's spacing. The share weighs each strap by its length against the die.
set lines {}
lappend lines "Supply straps of $layout"
lappend lines "Lines are distinct strap centres, pitch is between lines of one net, and tracks is the share"
lappend lines "of the layer's tracks that the straps block at least spacing, weighted by strap length."
lappend lines [format "%-5s %-4s %-13s %-17s %6s %8s %7s %7s" layer dir "width um" "pitch um (net)" lines boxes tracks patches]
foreach layer_name [lsort -dictionary [dict keys $wires]] {
  set layer [$tech findLayer $layer_name]
  set shapes [dict get $wires $layer_name]
  set directions [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
  set direction [lindex [most_common [lmap shape $shapes {lindex $shape 1}]] 0]
  set widths [lsort -unique -integer [lmap shape $shapes {
    if {[lindex $shape 1] ne $direction} continue
    lindex $shape 2
  }]]

  # Pitch between lines of one net, over the straight lines of the main direction.
  set pitches {}
  set line_count 0
  foreach net $supply_nets {
    set centres [lsort -unique -integer [lmap shape $shapes {
      if {[lindex $shape 0] ne [$net getName] || [lindex $shape 1] ne $direction} continue
      lindex $shape 3
    }]]
    incr line_count [llength $centres]
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend pitches [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
    }
  }
  set ranked [most_common $pitches]
  set pitch_text [um [lindex $ranked 0]]
  if {[llength $ranked] > 2 && [lindex $ranked 3] * 5 > [lindex $ranked 1]} {
    append pitch_text ", [um [lindex $ranked 2]]"
  }

  set grid [$block findTrackGrid $layer]
  set share "-"
  if {$grid ne "NULL"} {
    set tracks [lsort -integer -unique [expr {$direction eq "H" ? [$grid getGridY] : [$grid getGridX]}]]
    if {[llength $tracks] > 0} {
      set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
      set span [expr {$direction eq "H" ? [$die dx] : [$die dy]}]
      set taken 0.0
      foreach shape $shapes {
        lassign $shape net shape_direction width centre length
        if {$shape_direction ne $direction} {
          continue
        }
        set low [expr {$centre - $width / 2 - $reach}]
        set high [expr {$centre + $width / 2 + $reach}]
        set first [lsearch -sorted -integer -bisect $tracks $low]
        set last [lsearch -sorted -integer -bisect $tracks $high]
        if {$first >= 0 && [lindex $tracks $first] <= $low} {
          incr first
        }
        if {$first < 0} {
          set first 0
        }
        if {$last >= 0 && [lindex $tracks $last] >= $high} {
          incr last -1
        }
        set covered [expr {$last - $first + 1}]
        if {$covered > 0} {
          set taken [expr {$taken + $covered * double($length) / $span}]
        }
      }
      set share [format "%.1f%%" [expr {100.0 * $taken / [llength $tracks]}]]
    }
  }
  set width_text [join [lmap width $widths {um $width}] ", "]
  if {[llength $directions] > 1} {
    append direction "+"
  }
  set patch_count [expr {[dict exists $patches $layer_name] ? [dict get $patches $layer_name] : 0}]
  lappend lines [format "%-5s %-4s %-13s %-17s %6d %8d %7s %7d" $layer_name $direction $width_text $pitch_text \
                   $line_count [llength $shapes] $share $patch_count]
}

foreach layer_name [lsort -dictionary [dict keys $patches]] {
  if {![dict exists $wires $layer_name]} {
    lappend lines [format "%-5s %d short pieces under via stacks, no strap" $layer_name [dict get $patches $layer_name]]
  }
}

# VIAS
lappend lines ""
lappend lines "Supply vias by cut layer, the most common array of each"
lappend lines [format "%-5s %-9s %8s %-13s %-13s %-10s" cut connects vias "cut um" "pitch um" "rows x cols"]
set requested [dict create V6 $pdn_cut_pitch_m6_m7 V8 $pdn_cut_pitch_m8_m9]
foreach cut [lsort -dictionary [dict keys $vias]] {
  set arrays [dict get $vias $cut]
  lassign [lindex [most_common $arrays] 0] cut_x cut_y pitch_x pitch_y rows cols
  regexp {(\d+)$} $cut -> level
  set note ""
  if {[dict exists $requested $cut]} {
    set note "  (settings: [dict get $requested $cut])"
  }
  lappend lines [format "%-5s %-9s %8d %-13s %-13s %-10s%s" $cut M$level-M[expr {$level + 1}] [llength $arrays] \
                   "[um $cut_x] x [um $cut_y]" \
                   "[expr {$pitch_x ? [um $pitch_x] : "-"}] x [expr {$pitch_y ? [um $pitch_y] : "-"}]" ${rows}x$cols $note]
}

# BUMPS AND FEED POINTS
# Bumps sit on a grid centred on the die with VDD at the centre. Each feed point of the
# sign-off configuration must lie under a pad of its own net and on a top strap of that net.
set feeds [dict create]
set net_name ""
set handle [open $sources]
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+) *= *\[} $line -> net_name]} {
    continue
  }
  if {$net_name ne "" && [regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    dict lappend feeds $net_name [list $layer $x $y]
  } elseif {[regexp {^\]} $line]} {
    set net_name ""
  }
}
close $handle
if {[dict size $feeds] == 0} {
  fail "$sources gives no sources"
}

set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set reach_x [expr {int(($die_width - $centre_x) / $bump_pitch)}]
set reach_y [expr {int(($die_height - $centre_y) / $bump_pitch)}]
lappend lines ""
lappend lines "Bumps: $pad_size um pads at $bump_pitch um pitch, feed points from $sources"
lappend lines [format "%-4s %-18s %6s  %s" net "pad centre um" feeds "top straps under the pad (x um)"]
set placed 0
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$centre_x + $i * $bump_pitch}]
    set y [expr {$centre_y + $j * $bump_pitch}]
    set count 0
    set straps {}
    foreach feed [expr {[dict exists $feeds $net_name] ? [dict get $feeds $net_name] : {}}] {
      lassign $feed layer feed_x feed_y
      if {abs($feed_x - $x) <= $pad_size / 2 && abs($feed_y - $y) <= $pad_size / 2} {
        incr count
        lappend straps $feed_x
      }
    }
    incr placed $count
    lappend lines [format "%-4s (%7.3f, %7.3f) %6d  %s" $net_name $x $y $count [join [lsort -unique -real $straps] ", "]]
  }
}

# Every feed point must sit on a top-layer wire of its net, under one of its pads.
set total 0
dict for {net_name points} $feeds {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "$sources feeds $net_name, which the layout does not have"
  }
  foreach feed $points {
    lassign $feed layer x y
    incr total
    set on_wire 0
    foreach shape [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : {}}] {
      lassign $shape owner direction width centre
      if {$owner ne $net_name} {
        continue
      }
      set across [expr {$direction eq "V" ? $x : $y}]
      if {abs($across * $units - $centre) <= $width / 2} {
        set on_wire 1
        break
      }
    }
    if {!$on_wire} {
      fail "feed point $layer ($x, $y) of $net_name is on no $layer wire of its net"
    }
  }
}
if {$placed != $total} {
  fail "[expr {$total - $placed}] of $total feed points lie under no pad of their net"
}
set feed_layers [lsort -unique [concat {*}[lmap {net_name points} $feeds {lmap feed $points {lindex $feed 0}}]]]
lappend lines "$total feed points, each under a pad and on a [join $feed_layers ", "] wire of its net"

set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
