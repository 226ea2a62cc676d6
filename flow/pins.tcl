source flow/common.tcl
open_stage 3_macros

# Every signal pin stands where release 1.0 placed it, so that the abstract keeps its pins,
# layers and order. The table is written from release 1.0's LEF abstract.
set wanted [dict create]
set file [open $pin_table]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x_low y_low x_high y_high
  set bterm [[block] findBTerm $name]
  require {$bterm ne "NULL"} "pin table: no port $name"
  set shape [list $layer [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}[lrange $shape 1 end]
  $bpin setPlacementStatus FIRM
  dict set wanted $name $shape
}
close $file

# CHECK
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  require {[dict exists $wanted $name]} "pin table: port $name has no entry"
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  require {$shapes eq [list [dict get $wanted $name]]} \
    "pin $name placed as $shapes, the table has [dict get $wanted $name]"
}
puts "pins: [dict size $wanted] placed from $pin_table"

# RING OUTPUT FENCE
# The ring stop's registers drive ring_out and nothing else. They stay beside those pins on
# the south edge, so that every bit has the same short wire to its port.
set ring_left ""
set ring_right ""
foreach bterm [[block] getBTerms] {
  if {[string match ring_out_* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    require {[$box yMin] == 0} "ring output [$bterm getName] is not on the south edge"
    set low [microns [$box xMin]]
    set high [microns [$box xMax]]
    if {$ring_left eq "" || $low < $ring_left} {
      set ring_left $low
    }
    if {$ring_right eq "" || $high > $ring_right} {
      set ring_right $high
    }
  }
}
require {$ring_left ne ""} "no ring_out pins"
set core [[block] getCoreArea]
set core_bottom [microns [$core yMin]]
set rows [expr {round($ring_out_depth / $row_height)}]
set count [fence ring_out $ring_out_stage [expr {$ring_left - $ring_out_reach}] [expr {$ring_right + $ring_out_reach}] \
             $core_bottom [expr {$core_bottom + $rows * $row_height}]]
puts "ring output fence: $count registers, x [format %.3f [expr {$ring_left - $ring_out_reach}]] to\
  [format %.3f [expr {$ring_right + $ring_out_reach}]], $rows rows"

save_stage 4_pins
