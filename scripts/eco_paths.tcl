source flow/common.tcl

# Worst paths through an ECO's pins on extracted wires, one corner a session: setup at SS,
# hold at FF. PATHS_PINS names a file of lines "load INST/PIN" or "cell INST/PIN". The
# start layout is timed through the loads alone, since its cells are not yet joined.
set corner $::env(PATHS_CORNER)
require {$corner in {SS FF}} "PATHS_CORNER must be SS or FF, not $corner"
set delay [expr {$corner eq "SS" ? "max" : "min"}]
read_db $::env(PATHS_LAYOUT)
flow_hook open eco_paths
read_libraries $corner
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set kinds [split $::env(PATHS_KINDS) ,]
set through {}
set loads {}
set file [open $::env(PATHS_PINS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2 && [lindex $line 0] in $kinds} {
    lappend through [get_pins [lindex $line 1]]
    if {[lindex $line 0] eq "load"} {
      lappend loads [get_pins [lindex $line 1]]
    }
  }
}
close $file
require {[llength $through] > 0} "no pins of kinds $kinds in $::env(PATHS_PINS)"

set report [open $::env(PATHS_REPORT) w]
foreach pin $through {
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  require {[llength $paths] == 1} "no timed path through [get_full_name $pin]"
  set path [lindex $paths 0]
  puts $report [format "%s %s through %s slack_ps %.1f from %s to %s" $corner $delay [get_full_name $pin] \
                  [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
}

# The latest arrival at each moved load after the clock edge at its start register, clock to
# QN included, over the worst paths from every start, for the spare budget's prediction.
if {$delay eq "max"} {
  foreach pin $loads {
    set latest ""
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 200 -endpoint_path_count 20] {
      set at ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set at [get_property $point arrival]
        }
      }
      set start [get_property $path startpoint]
      set clock [get_property [get_pins [get_full_name [get_cells -of_objects $start]]/CLK] arrival_max_rise]
      require {$at ne ""} "a path through [get_full_name $pin] does not pass it"
      if {$latest eq "" || $at - $clock > [lindex $latest 0]} {
        set latest [list [expr {$at - $clock}] [get_full_name [get_cells -of_objects $start]]]
      }
    }
    require {$latest ne ""} "no timed path through [get_full_name $pin]"
    puts $report [format "measured: %s at %.1f ps after the clock edge of %s (clock-to-QN included)" \
                    [get_full_name $pin] {*}$latest]
  }
}
close $report
report_checks -through [lindex $through 0] -path_delay $delay -fields {fanout cap slew}
report_checks -path_delay $delay -group_path_count 3 -fields {fanout cap slew}
