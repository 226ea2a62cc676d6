# PATH CLASSES
# Each class is a list of legs, and each leg a start and an end. An empty start or end takes
# any, otherwise it is a kind (macro, register, port or enable) and name patterns. A path
# belongs to a class when it matches one of its legs.
#
# The K2 stage registers the 44-bit tag compare in k3_direct (hit, no route or bad root) and
# the way select in k3_result (the first hitting way's result). k3_all_valid and k3_free_way
# take the valid bits alone and are left to the other classes.
set path_classes {
  hit {
    {{macro u_lookup.g_way[*].u_cache_way.u_macro} {register u_lookup.k3_direct* u_lookup.k3_result*}}
  }
  walker_read {
    {{macro u_node_bank*.u_macro} {register u_walker.g_lane[*].u_lane.return_*}}
  }
  clock_gate_enable {
    {{} {enable ICGx*}}
  }
  key_port {
    {{port key_*} {}}
    {{} {port key_*}}
  }
  result_port {
    {{port res_*} {}}
    {{} {port res_*}}
  }
  sweeper {
    {{} {register u_sweeper.sweep_set*}}
  }
  fill {
    {{register u_threads.done_* u_threads.fill_*} {}}
  }
  bus {
    {{port bus_in*} {}}
    {{} {port bus_out*}}
    {{register u_bus_stage_*} {}}
    {{} {register u_bus_stage_*}}
  }
}
set path_class_clock clk
set path_class_macros {hit walker_read}

# Setup slack of each class in the session's timing, with the split of its worst path, into
# the file REPORT. Times are in the libraries' unit (ps). Input is the input delay of a path
# from a port, and skew the capture clock's arrival less the launch clock's.
proc report_path_classes {report} {
  global path_classes path_class_clock path_class_macros

  # OBJECTS OF EACH CLASS
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set classes [dict create]
  foreach {class legs} $path_classes {
    set resolved {}
    foreach leg $legs {
      lassign $leg start end
      set sides {}
      foreach side [list $start $end] place {start end} direction {input output} {
        if {![llength $side]} {
          lappend sides {{} {}}
          continue
        }
        set patterns [lassign $side kind]
        set objects {}
        foreach pattern $patterns {
          set found {}
          switch -- $kind {
            macro {
              foreach cell [get_cells -quiet $pattern] {
                if {[[[[block] findInst [get_full_name $cell]] getMaster] isBlock]} {
                  lappend found $cell
                }
              }
            }
            register {
              foreach cell [get_cells -quiet $pattern] {
                if {[dict exists $registers [get_full_name $cell]]} {
                  lappend found $cell
                }
              }
            }
            port {
              foreach port [get_ports -quiet $pattern] {
                if {[get_property $port direction] eq $direction} {
                  lappend found $port
                }
              }
            }
            enable {
              foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
                lappend found {*}[get_pins -quiet [get_full_name $cell]/ENA]
              }
            }
            default {
              error "path class $class: unknown kind $kind"
            }
          }
          require {[llength $found]} "path class $class: no $kind at the $place matches $pattern"
          lappend objects {*}$found
        }
        # Names of every pin that a path of the leg may start or end at.
        set names [dict create]
        foreach object $objects {
          if {$kind in {macro register}} {
            foreach pin [get_pins -of_objects $object] {
              dict set names [get_full_name $pin] 1
            }
          } else {
            dict set names [get_full_name $object] 1
          }
        }
        lappend sides [list $objects $names]
      }
      lappend resolved $sides
    }
    dict set classes $class $resolved
  }
  set clock [get_clocks -quiet $path_class_clock]
  require {[llength $clock]} "path classes: no clock $path_class_clock"

  # WORST PATH AND FAILING END POINTS
  set worst [dict create]
  set failing [dict create]
  dict for {class legs} $classes {
    set ends [dict create]
    foreach leg $legs {
      set options {}
      lassign $leg start end
      if {[llength [lindex $start 0]]} {
        lappend options -from [lindex $start 0]
      }
      if {[llength [lindex $end 0]]} {
        lappend options -to [lindex $end 0]
      }
      foreach path [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1] {
        if {![dict exists $worst $class] || [get_property $path slack] < [get_property [dict get $worst $class] slack]} {
          dict set worst $class $path
        }
      }
      foreach path [find_timing_paths -path_delay max {*}$options -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
          dict set ends [get_full_name [get_property $path endpoint]] 1
        }
      }
    }
    require {[dict exists $worst $class]} "path class $class: no timed path"
    dict set failing $class [dict size $ends]
  }

  # OTHER PATHS
  # The worst path in the clock that matches no class. An end point counts as failing here
  # when its own worst path fails and matches no class.
  set in_class {{legs start end} {
    foreach {class sides} $legs {
      foreach leg $sides {
        lassign $leg from to
        set from_names [lindex $from 1]
        set to_names [lindex $to 1]
        if {(![dict size $from_names] || [dict exists $from_names $start])
            && (![dict size $to_names] || [dict exists $to_names $end])} {
          return 1
        }
      }
    }
    return 0
  }}
  set others 0
  foreach path [find_timing_paths -path_delay max -from $clock -to $clock -slack_max 0 -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    if {[get_property $path slack] < 0 && ![apply $in_class $classes [get_full_name [get_property $path startpoint]] \
                                              [get_full_name [get_property $path endpoint]]]} {
      incr others
    }
  }
  # The worst paths of a class can fill the first hundreds, so the search widens until it
  # meets a path of no class.
  foreach depth {100 1000 10000} {
    foreach path [find_timing_paths -path_delay max -from $clock -to $clock -group_path_count $depth \
                    -endpoint_path_count $depth -sort_by_slack] {
      if {![apply $in_class $classes [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]} {
        dict set worst other $path
        break
      }
    }
    if {[dict exists $worst other]} {
      break
    }
  }
  require {[dict exists $worst other]} "path classes: no path of $path_class_clock outside the classes among the $depth worst"
  dict set failing other $others

  # ORDER
  set rest {}
  dict for {class path} $worst {
    if {$class ni $path_class_macros} {
      lappend rest [list $class [get_property $path slack]]
    }
  }
  set order [concat $path_class_macros [lmap item [lsort -real -index 1 $rest] { lindex $item 0 }]]

  # SPLIT OF EACH WORST PATH
  # The points give the cell and wire arcs of the data path. The launch clock arrival and any
  # input delay come from the line above the first point in the path's report, because the
  # points begin at the start register's output in some tools and at its clock pin in others.
  set lines {}
  foreach class $order {
    set path [dict get $worst $class]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set pins [lmap point $points { get_property $point pin }]
    set arrivals [lmap point $points { get_property $point arrival }]

    with_output_to_variable text [list report_checks -path_delay max -from [get_property $path startpoint] \
                                    -to [get_property $path endpoint] -format full_clock_expanded -digits 3]
    # A path under set_max_delay on ideal clocks has no launch edge line and starts at 0.
    set launch_edge 0.0
    set edge_seen 0
    set reference ""
    set input 0.0
    set arrival ""
    set required ""
    set reported_slack ""
    set ideal_latency ""
    set capture_edge ""
    set capture_time ""
    set previous ""
    set first_pin [get_full_name [lindex $pins 0]]
    set capture_pin [get_property $path endpoint_clock_pin]
    set capture_name [expr {[llength $capture_pin] ? [get_full_name $capture_pin] : ""}]
    foreach line [split $text \n] {
      if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(\S.*)$} $line -> delay time description]} {
        if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(\S.*)$} $line -> time description]} {
          continue
        }
        set delay ""
      }
      set description [regsub {^[\^v] } [string trim $description] ""]
      if {!$edge_seen && $arrival eq "" && [regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
        set launch_edge $time
        set edge_seen 1
      } elseif {$arrival eq "" && $description eq "data arrival time"} {
        set arrival $time
      } elseif {$arrival eq "" && $reference eq "" && [lindex [split $description] 0] eq $first_pin} {
        require {$previous ne ""} "path class $class: nothing above $first_pin in its report"
        lassign $previous previous_delay reference previous_description
        if {$previous_description eq "input external delay"} {
          set input $previous_delay
        }
      } elseif {$arrival ne "" && $capture_edge eq "" && [regexp {^(clock \S+ \((rise|fall) edge\)|max_delay)$} $description]} {
        set capture_edge $time
      } elseif {$arrival ne "" && $required eq "" && [regexp {^clock (source latency|network delay \(ideal\))$} $description]} {
        set ideal_latency [expr {($ideal_latency eq "" ? 0.0 : $ideal_latency) + $delay}]
      } elseif {$arrival ne "" && $required eq "" && $capture_time eq "" && $capture_name ne ""
                && [lindex [split $description] 0] eq $capture_name} {
        set capture_time $time
      } elseif {$required eq "" && $description eq "data required time"} {
        set required $time
      } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $description]} {
        set reported_slack $time
      }
      set previous [list $delay $time $description]
    }
    foreach {value name} [list $reference "line above $first_pin" $arrival "data arrival time" $required "data required time" \
                            $reported_slack slack] {
      require {$value ne ""} "path class $class: no $name in the report of $start to $end"
    }
    require {abs($reported_slack - $slack) < 0.01 && abs($arrival - [lindex $arrivals end]) < 0.01} \
      "path class $class: the report of $start to $end does not match its path (slack $reported_slack, $slack)"

    set macro 0.0
    set logic 0.0
    set wire 0.0
    set first [lindex $pins 0]
    if {[get_property $first is_port]} {
      set launch [expr {$reference - $input - $launch_edge}]
      set logic [expr {[lindex $arrivals 0] - $reference}]
    } elseif {[get_property $first direction] eq "output"} {
      set launch [expr {$reference - $launch_edge}]
      set arc [expr {[lindex $arrivals 0] - $reference}]
      if {[[[[block] findInst [get_full_name [get_cells -of_objects $first]]] getMaster] isBlock]} {
        set macro $arc
      } else {
        set logic $arc
      }
    } else {
      set launch [expr {[lindex $arrivals 0] - $launch_edge}]
    }
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set from [lindex $pins $index-1]
      set to [lindex $pins $index]
      set arc [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]
      if {![get_property $from is_port] && ![get_property $to is_port] && [get_property $to direction] eq "output"
          && [get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $to]]} {
        if {[[[[block] findInst [get_full_name [get_cells -of_objects $to]]] getMaster] isBlock]} {
          set macro [expr {$macro + $arc}]
        } else {
          set logic [expr {$logic + $arc}]
        }
      } else {
        set wire [expr {$wire + $arc}]
      }
    }

    # Capture clock arrival at the end register, clock gate or reference pin of an output delay,
    # after the capture edge or the max_delay bound. An output delay without a reference pin
    # is captured at the edge.
    if {![get_property [get_property $path endpoint_clock] is_propagated]} {
      require {$ideal_latency ne ""} "path class $class: no ideal clock latency in the report of $start to $end"
      set capture $ideal_latency
    } elseif {$capture_name ne ""} {
      require {$capture_edge ne "" && $capture_time ne ""} \
        "path class $class: no capture clock at $capture_name in the report of $start to $end"
      set capture [expr {$capture_time - $capture_edge}]
    } else {
      set capture 0.0
    }

    lappend lines [format "%-18s %9.1f %7d %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f  %s -> %s" $class $slack \
                     [dict get $failing $class] $macro $logic $wire $input [expr {$capture - $launch}] $required $start $end]
  }

  set file [open $report w]
  foreach line [concat [list [format "setup by path class in ps, clock %s period %.1f" $path_class_clock \
                                [get_property $clock period]] \
                                [format "%-18s %9s %7s %8s %8s %8s %8s %8s %9s  %s" class slack failing macro logic wire \
                                   input skew required "start -> end"]] $lines] {
    puts $file $line
    puts $line
  }
  close $file
}
