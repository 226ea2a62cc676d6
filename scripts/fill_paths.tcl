source flow/common.tcl

# Worst paths through the cache fill's enable on extracted wires, at one corner a session:
# setup at SS, hold at FF. In release 1.0 the enable is the completion register's leaf flag.
# In release 1.1 its load toward the fill hangs on the net that the ECO's last gate drives,
# so the same load pin is timed in both.
set corner $::env(PATHS_CORNER)
require {$corner in {SS FF}} "PATHS_CORNER must be SS or FF, not $corner"
set delay [expr {$corner eq "SS" ? "max" : "min"}]
read_db $::env(PATHS_LAYOUT)
flow_hook open fill_paths
read_libraries $corner
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set enable [[block] findNet eco1_done_leaf_n]
if {$enable eq "NULL"} {
  foreach inst [[block] getInsts] {
    if {[string first {u_threads.done_leaf$} [$inst getName]] == 0} {
      set enable [[$inst findITerm QN] getNet]
    }
  }
}
require {$enable ne "NULL"} "no fill enable net"
set through {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
require {[llength $through] > 0} "the fill enable [$enable getName] has no functional load"

set report [open $::env(PATHS_REPORT) w]
puts $report "enable [$enable getName], loads [llength $through]"
foreach path [find_timing_paths -through $through -path_delay $delay -group_path_count 5 -sort_by_slack] {
  puts $report [format "%s %s slack_ps %.1f from %s to %s" $corner $delay [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -through $through -path_delay $delay -fields {fanout cap slew}
