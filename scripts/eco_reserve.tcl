source flow/common.tcl

# Setup slack at SS from the completion registers that a metal ECO of the spare plan starts
# at, against what each class of ECO costs on the way to the fill enable.
foreach name {RESERVE_LAYOUT RESERVE_SPEF RESERVE_REPORT RESERVE_CLASSES} {
  require {[info exists ::env($name)] && $::env($name) ne ""} "$name is not set"
}
foreach name {RESERVE_LAYOUT RESERVE_SPEF} {
  require {[file readable $::env($name)]} "$name: no file $::env($name)"
}

read_db $::env(RESERVE_LAYOUT)
flow_hook open eco_reserve
read_libraries SS
read_spef $::env(RESERVE_SPEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(RESERVE_SDC)] ? $::env(RESERVE_SDC) : "constraints/rlu_slice.func.sdc"}]
set_propagated_clock [all_clocks]

set report [open $::env(RESERVE_REPORT) w]
set failures 0
foreach {class pattern cost} $::env(RESERVE_CLASSES) {
  set worst ""
  foreach cell [get_cells $pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
  }
  require {$worst ne ""} "no register matches $pattern"
  lassign $worst slack pin
  set verdict [expr {$slack >= $cost ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-8s %-28s slack %7.1f ps at %s, the class costs %.0f ps: %s" \
                  $class $pattern $slack $pin $cost $verdict]
}
puts $report "result [expr {$failures ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $::env(RESERVE_REPORT)]
require {$failures == 0} "$failures ECO classes do not fit the slack left"
