source flow/common.tcl
open_stage 2_scan_swap

# FIND THE MACROS
proc macros_of {master pattern count} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      require {[string match $pattern [$inst getName]]} \
        "[$inst getName] ($master) does not match $pattern"
      lappend found [list [$inst getName] $inst]
    }
  }
  require {[llength $found] == $count} "expected $count instances of $master, found [llength $found]"
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set cache_ways [macros_of fakeregfile_128x64 *u_lookup*u_cache_way* 4]
set node_banks [macros_of fakeram_256x64 *u_node_bank* 8]

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set centre [expr {($core_left + $core_right) / 2.0}]
require {$core_top - $core_bottom >= $band_north + $band_thread + $band_banks + $band_south} \
  "core height [expr {$core_top - $core_bottom}] um is short of the four bands"

proc snap {value} {
  global site_width core_left
  return [expr {$core_left + round(($value - $core_left) / $site_width) * $site_width}]
}

# Places a facing pair around a channel. The west macro is mirrored so that both pin
# edges face the channel.
proc place_pair {west east centre channel bottom} {
  set width [microns [[$west getMaster] getWidth]]
  set west_x [snap [expr {$centre - $channel / 2.0 - $width}]]
  set east_x [snap [expr {$centre + $channel / 2.0}]]
  place_macro -macro_name [$west getName] -location [list $west_x $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $bottom] -orientation R0
}

# The placer puts pins on their tracks and may round up past the core edge, so a macro
# that went over is placed again one track lower.
proc keep_inside {inst} {
  set core [[block] getCoreArea]
  set pitch [microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax]} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
      -location [list [microns [$box xMin]] [expr {[microns [$box yMin]] - $pitch}]]
  }
}

# CACHE WAYS
# Two facing pairs flush with the north core edge, one each side of the centre.
set way_height [microns [[[lindex $cache_ways 0] getMaster] getHeight]]
set way_bottom [expr {$core_top - $way_height}]
foreach {west east} $cache_ways side {-1 1} {
  place_pair $west $east [expr {$centre + $side * $cache_pair_pitch / 2.0}] $cache_channel $way_bottom
  keep_inside $west
  keep_inside $east
}
set way_bottom [microns [[[lindex $cache_ways 0] getBBox] yMin]]

# The pins of a cache way are 24 nm squares on its channel edge, and the router reaches
# them cleanly only where an M5 track runs just outside that edge: with the track 42 nm
# away, hundreds of M4 spacing faults stayed at the pins, and at 6 nm they routed clean.
# Each way moves by up to four sites to the nearest place with a track 4 to 12 nm outside
# its pin edge.
proc align_pins_to_track {inst} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set box [$inst getBBox]
  set site [dbu $::site_width]
  set nearest [dbu 0.004]
  set farthest [dbu 0.012]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set shift [expr {$step * $site}]
    if {[$inst getOrient] eq "MY"} {
      set gap [expr {($origin - [$box xMax] - $shift) % $pitch}]
    } else {
      set gap [expr {([$box xMin] + $shift - $origin) % $pitch}]
    }
    if {$gap >= $nearest && $gap <= $farthest} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
        -location [list [microns [expr {[$box xMin] + $shift}]] [microns [$box yMin]]]
      return
    }
  }
  error "no site within four of [$inst getName] puts an M5 track beside its pins"
}
foreach inst $cache_ways {
  align_pins_to_track $inst
}

# NODE BANKS
# Four facing pairs across the bank row, each channel holding its banks' registers and lanes.
set bank_width [microns [[[lindex $node_banks 0] getMaster] getWidth]]
set bank_bottom [expr {$core_top - $band_north - $band_thread - $band_banks}]
set pair_pitch [expr {$core_width / 4.0}]
set bank_channel [expr {$pair_pitch - 2.0 * $bank_width - $bank_gap}]
require {$bank_channel >= 6.0} "bank channel of $bank_channel um is too narrow"
set index 0
foreach {west east} $node_banks {
  place_pair $west $east [expr {$core_left + ($index + 0.5) * $pair_pitch}] $bank_channel $bank_bottom
  incr index
}

foreach inst [concat $cache_ways $node_banks] {
  $inst setPlacementStatus FIRM
}

# CHANNEL DENSITY
# The channels take the registers next to the macro pins, but the pins need routing room
# at their mouths, so the placer may fill them only partly.
proc channel_blockage {west east bottom top} {
  set left [expr {[microns [[$west getBBox] xMax]] + $::macro_halo}]
  set right [expr {[microns [[$east getBBox] xMin]] - $::macro_halo}]
  set blockage [odb::dbBlockage_create [block] [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  $blockage setMaxDensity [expr {$::channel_max_density * 100.0}]
}
foreach {west east} $cache_ways {
  channel_blockage $west $east $way_bottom $core_top
}
foreach {west east} $node_banks {
  channel_blockage $west $east $bank_bottom [expr {$bank_bottom + $band_banks}]
}

# BUS STAGE FENCES
# Stage A stays at the west end of the south band and stage B at the east end, next to
# their ports, so that the repeaters between them carry the full cycle and the port
# budgets are spent on the edges alone.
set fence_top [expr {$bank_bottom - $macro_halo}]
fence bus_stage_a u_bus_stage_a.* $core_left [expr {$core_left + $bus_stage_width}] $core_bottom $fence_top
fence bus_stage_b u_bus_stage_b.* [expr {$core_right - $bus_stage_width}] $core_right $core_bottom $fence_top

# CHECKS
# Every macro in the core, on the grid, alone, and with its pins facing its channel.
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed [concat $cache_ways $node_banks]
foreach inst $placed {
  set box [$inst getBBox]
  require {[$core contains [$box getBox]]} "[$inst getName] lies outside the core"
  require {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0} \
    "[$inst getName] is off the manufacturing grid"
  require {[$inst getOrient] in {R0 MY}} "[$inst getName] has orientation [$inst getOrient]"
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set a [[lindex $placed $i] getBBox]
    set b [[lindex $placed $j] getBBox]
    require {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} \
      "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
  }
}
set clock_pin [dict create fakeregfile_128x64 rclk fakeram_256x64 clk]
foreach {west east} $placed {
  set pin [dict get $clock_pin [[$west getMaster] getName]]
  set west_pin [[[$west findITerm $pin] getBBox] xMin]
  set east_pin [[[$east findITerm $pin] getBBox] xMin]
  require {$west_pin > [[$west getBBox] xCenter] && $east_pin < [[$east getBBox] xCenter]} \
    "[$west getName] and [$east getName] do not face each other"
}

set report [open $results/macros.rpt w]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%-48s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                  [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report [format "bank channel %.3f um" $bank_channel]
close $report

save_stage 3_macros
