source flow/common.tcl

# Clock arrivals at FF on the global routes' estimates against the sign-off's extraction of the
# routed layout, by group of sinks, and along the clock path of the first bus input register.
set layout $::env(CORRELATION_LAYOUT)
set spef $::env(CORRELATION_SPEF)
set report_file $::env(CORRELATION_REPORT)
set use_rules [expr {$::env(CORRELATION_ESTIMATE) eq "rules"}]
set limit $::env(CORRELATION_LIMIT_PS)
set sink_limit $::env(CORRELATION_SINK_LIMIT_PS)

read_db $layout
flow_hook open correlation
read_libraries FF
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
if {$use_rules} {
  flow_hook estimate correlation
}
estimate_parasitics -global_routing

# SINKS
set groups [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [clock_root $iterm] eq "clk"} {
        dict lappend groups macros [$iterm getName]
      }
    }
  } elseif {[is_register $inst]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      continue
    }
    if {[string match $bus_in_stage [$inst getName]]} {
      dict lappend groups "bus input stage" [$inst getName]/CLK
    } else {
      dict lappend groups "$root registers" [$inst getName]/CLK
    }
  }
}
require {[dict exists $groups "bus input stage"]} "no register matches $bus_in_stage"

# The clock path of the first bus input register, port to pin.
set path {}
set iterm [[block] findITerm [lindex [dict get $groups "bus input stage"] 0]]
while {1} {
  set net [$iterm getNet]
  lappend path [$iterm getName]
  if {[llength [$net getBTerms]]} {
    break
  }
  set driver [lindex [driver_and_loads $net] 0]
  require {$driver ne ""} "net [$net getName] has no driver"
  lappend path [$driver getName]
  set inst [$driver getInst]
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
set path [lreverse $path]

proc arrival {name} {
  return [get_property [get_pins [string map {\\ {}} $name]] arrival_min_rise]
}

proc arrivals {groups path} {
  set figures [dict create]
  dict for {group pins} $groups {
    set values [lmap pin $pins { arrival $pin }]
    dict set figures $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $values]
  }
  dict set figures path [lmap pin $path { arrival $pin }]
  return $figures
}

set estimated [arrivals $groups $path]
read_spef $spef
set extracted [arrivals $groups $path]

# REPORT
set report [open $report_file w]
puts $report "layout $layout"
puts $report "extraction $spef"
puts $report "estimate [expr {$use_rules ? {global routes, extraction rules} : {global routes, wire values alone}}]"
puts $report "corner FF, early rising arrivals in ps"
puts $report [format "%-24s %7s %10s %10s %8s %12s" group sinks estimated extracted mean "worst sink"]
set worst 0.0
set worst_any_sink 0.0
dict for {group pins} $groups {
  lassign [dict get $estimated $group] estimate_mean estimate_values
  lassign [dict get $extracted $group] extract_mean extract_values
  set worst_sink 0.0
  foreach estimate $estimate_values extract $extract_values {
    if {abs($estimate - $extract) > abs($worst_sink)} {
      set worst_sink [expr {$estimate - $extract}]
    }
  }
  set difference [expr {$estimate_mean - $extract_mean}]
  puts $report [format "%-24s %7d %10.1f %10.1f %+8.1f %+12.1f" $group [llength $pins] $estimate_mean $extract_mean \
                  $difference $worst_sink]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($worst_sink) > abs($worst_any_sink)} {
    set worst_any_sink $worst_sink
  }
}
puts $report ""
puts $report [format "%-56s %10s %10s %8s" "clock path of the first bus input register" estimated extracted difference]
foreach pin $path estimate [dict get $estimated path] extract [dict get $extracted path] {
  puts $report [format "%-56s %10.1f %10.1f %+8.1f" $pin $estimate $extract [expr {$estimate - $extract}]]
}
set verdict [expr {abs($worst) <= $limit && abs($worst_any_sink) <= $sink_limit ? "PASS" : "FAIL"}]
puts $report ""
puts $report [format "worst group mean %+.1f ps (limit %.1f ps), worst sink %+.1f ps (limit %.1f ps) %s" \
                $worst $limit $worst_any_sink $sink_limit $verdict]
close $report
puts [exec cat $report_file]
require {abs($worst) <= $limit} [format "a group's mean clock arrival is estimated %+.1f ps off extraction, over %.1f ps" $worst $limit]
require {abs($worst_any_sink) <= $sink_limit} \
  [format "a sink's clock arrival is estimated %+.1f ps off extraction, over %.1f ps" $worst_any_sink $sink_limit]
