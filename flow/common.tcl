source flow/settings.tcl
set_thread_count $threads

# TOOL HOOKS
# The tool folder may name a file of the router's own commands, run at set points of a stage.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {point args} {
  if {[llength [info procs ::hook_$point]]} {
    ::hook_$point {*}$args
  }
}

# Libraries of one corner, or of several (setup at SS, hold at FF) in one session.
proc read_libraries {corners} {
  global platform liberty_thresholds macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach vt $liberty_thresholds {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
          error "no $group $vt $corner library"
        }
        # One FF library is shipped twice, under two dates and one library name.
        lappend files [lindex $found 0]
      }
    }
    # The macros have a typical view only, which serves every corner.
    foreach macro $macro_masters {
      lappend files $platform/lib/NLDM/$macro.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_layouts {} {
  global platform thresholds macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

proc open_stage {name {corners {}}} {
  global results timing_corner
  read_db $results/$name.odb
  flow_hook open $name
  read_libraries [expr {[llength $corners] ? $corners : $timing_corner}]
  set_dont_use [delay_cells]
}

# DELAY CELLS
# The delay cells are the kit's smallest buffers, so repair and sizing would take them for
# port buffers and repeaters. They are kept for hold repair alone.
proc delay_cells {} {
  return [get_lib_cells $::delay_cell_pattern]
}

# A stage may ask the router for options of its own through the tool's hook.
proc repair_hold {margin {stage ""}} {
  unset_dont_use [delay_cells]
  repair_timing -hold -hold_margin $margin -skip_cell_moves {*}[flow_hook hold_options $stage]
  set_dont_use [delay_cells]
}

proc save_stage {name} {
  global results
  flow_hook save $name
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# The clock port that reaches a register pin, through buffers, inverters and clock gates.
# Returns an empty string for a pin that no clock port reaches.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

# Buffers, inverters and delay cells, which pass a signal through.
proc pass_through {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# A net's driving pin, or an empty string, and its number of loads.
proc driver_and_loads {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  return [list $driver $loads]
}

# Removes cells of the given kinds that drive nothing any more, walking upstream.
proc sweep_unloaded {net {kinds {^(BUF|INV|CKINV|HB)}}} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lassign [driver_and_loads $net] driver loads
    if {$driver eq "" || $loads > 0 || ![regexp $kinds [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set upstream "NULL"
    if {[$inst findITerm A] ne "NULL"} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# An exclusive region in um that holds the instances whose names match the pattern.
proc fence {name pattern left right bottom top} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  require {$count > 0} "no instance matches $pattern"
  return $count
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error $message
  }
}

# STAGE REPORT
# Slack of every corner loaded, in ps, with the cell counts, area and utilization (cells,
# taps and macros over the core), into RESULTS/NAME.rpt, and setup by path class into
# RESULTS/NAME.classes.rpt.
source flow/path_classes.tcl

proc report_stage {name} {
  global results
  report_path_classes $results/$name.classes.rpt
  set report [open $results/$name.rpt w]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $report [format "%-4s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" [$scene name] {*}$figures]
  }

  set counts [dict create instances 0 cells 0 buffers 0 inverters 0 taps 0 fill 0 macros 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [[block] getInsts] {
    dict incr counts instances
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set base [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $base]} {
      set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $base]} {
      set kind fill
    } else {
      set kind cells
      if {[regexp {^(BUF|HB)} $base]} {
        dict incr counts buffers
      } elseif {[string match INV* $base]} {
        dict incr counts inverters
      }
    }
    dict incr counts $kind
    if {[dict exists $areas $kind]} {
      dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
  }
  dict for {key value} $counts {
    puts $report [format "%-20s %10d" $key $value]
  }
  dict for {key value} $areas {
    puts $report [format "%-20s %10.1f" ${key}_area_um2 $value]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used [tcl::mathop::+ {*}[dict values $areas]]
  puts $report [format "%-20s %10.2f" utilization_pct [expr {100.0 * $used / $core_area}]]
  close $report
  puts [exec cat $results/$name.rpt]
}
