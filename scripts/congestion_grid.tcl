set layout [expr {[info exists ::env(CONGESTION_LAYOUT)] ? $::env(CONGESTION_LAYOUT) : "build/flow/10_grt.odb"}]
set table [expr {[info exists ::env(CONGESTION_CSV)] ? $::env(CONGESTION_CSV) : "build/flow/congestion.csv"}]

if {![file readable $layout]} {
  puts stderr "congestion_grid: no layout at $layout"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  puts stderr "congestion_grid: $layout holds no global routing grid"
  exit 1
}

# ROUTING LAYERS
set horizontal {}
set vertical {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  switch [$layer getDirection] {
    HORIZONTAL { lappend horizontal $layer }
    VERTICAL { lappend vertical $layer }
  }
}

# USAGE PER GCELL
# Capacity and usage are summed over the layers of each direction, as the router counts
# them. The last grid line closes at the die edge.
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set units [$block getDbUnitsPerMicron]
set used 0
set out [open $table w]
puts $out "x0,y0,x1,y1,h_capacity,h_usage,v_capacity,v_usage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set load {}
    foreach layers [list $horizontal $vertical] {
      set capacity 0
      set usage 0
      foreach layer $layers {
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
      }
      lappend load $capacity $usage
      if {$usage > 0} {
        incr used
      }
    }
    puts $out [format "%.3f,%.3f,%.3f,%.3f,%g,%g,%g,%g" \
                 [expr {double([lindex $xs $i]) / $units}] [expr {double([lindex $ys $j]) / $units}] \
                 [expr {double([lindex $xs $i+1]) / $units}] [expr {double([lindex $ys $j+1]) / $units}] \
                 {*}$load]
  }
}
close $out
if {$used == 0} {
  puts stderr "congestion_grid: no gcell of $layout has any usage"
  exit 1
}
puts "congestion_grid: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells to $table"
