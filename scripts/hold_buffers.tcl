source flow/common.tcl

set layout $::env(HOLD_LAYOUT)
set spef $::env(HOLD_SPEF)
set records_file $::env(HOLD_RECORDS)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
if {[info exists ::env(HOLD_THREADS)]} {
  set_thread_count $::env(HOLD_THREADS)
}
foreach file [list $layout $spef] {
  require {[file readable $file]} "cannot read $file"
}

read_db $layout
flow_hook open hold_buffers
read_libraries $corner
read_spef $spef

# The layout's own constraints, with scan_en free, are those that hold repair saw, so the
# shift paths are timed beside the functional ones.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# HOLD BUFFERS
# Every delay cell, and any other buffer that hold repair named as its own.
proc is_hold_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || ([string match hold* [$inst getName]] && [string match BUF* $master])}]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[is_register $inst]} {
    return register
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return clock_gate
  }
  return other
}

# Early arrival at the clock pin that launches from an instance. A register file has two
# clock pins, and its read clock launches the data.
proc launch_arrival {pin} {
  set clock_pins {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      dict set clock_pins [get_property $other lib_pin_name] $other
    }
  }
  foreach name {rclk clk CLK} {
    if {[dict exists $clock_pins $name]} {
      return [get_property [dict get $clock_pins $name] arrival_min_rise]
    }
  }
  return ""
}

# The branch of the clock tree that a register or macro hangs on: the net at its clock pin.
proc clock_leaf {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  foreach name {rclk clk CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return -
}

# Delay of one hold buffer on the path, input pin to output pin.
proc own_delay {inst path_end} {
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    return -
  }
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_full_name $pin] eq "[$inst getName]/Y" && $previous ne ""} {
      return [format %.2f [expr {[get_property $point arrival] - $previous}]]
    }
    set previous [get_property $point arrival]
  }
  return -
}

proc pin_label {pin kind} {
  if {$kind eq "port"} {
    return [get_full_name $pin]
  }
  return [get_property $pin lib_pin_name]
}

# Start, end and figures of a hold path, times in ps. The hold buffers' delay counts from
# each one's input pin to its output pin.
proc path_fields {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]

  set points [get_property $path_end points]
  set launch [format %.2f [get_property [lindex $points 0] arrival]]
  if {$start_kind in {register macro}} {
    set launch [format %.2f [launch_arrival $start]]
  }

  set delay 0.0
  set buffers 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && $previous ne ""
        && [is_hold_buffer [sta::sta_to_db_inst [$pin instance]]]} {
      set delay [expr {$delay + [get_property $point arrival] - $previous}]
      incr buffers
    }
    set previous [get_property $point arrival]
  }

  set start_leaf [expr {$start_kind in {register macro} ? [clock_leaf $start] : "-"}]
  set end_leaf [expr {$end_kind in {register macro} ? [clock_leaf $end] : "-"}]
  return [list [get_full_name $start] $start_kind [pin_label $start $start_kind] \
            [get_full_name $end] $end_kind [pin_label $end $end_kind] [$path_end check_role] \
            [ps [$path_end slack]] $launch [ps [$path_end target_clk_delay]] [ps [$path_end margin]] \
            [ps [$path_end check_crpr]] [ps [$path_end data_arrival_time]] [format %.2f $delay] $buffers $start_leaf $end_leaf]
}

set path_names {start start_kind start_pin end end_kind end_pin role slack launch capture hold crpr arrival
  buffer_delay buffers start_leaf end_leaf}
set no_path [list - none - - none - none - - - - - - - - - -]

# RECORDS
# A buffer line for each hold buffer, from the worst hold path through its output, and a
# link line for each scan flop's scan input, buffered or not.
set records [open $records_file w]
puts $records "layout $layout"
puts $records "parasitics $spef"
puts $records "corner $corner"
puts $records "constraints $sdc_file"
puts $records [join [concat buffer_fields name master own_delay $path_names] \t]
puts $records [join [concat link_fields name $path_names] \t]

set buffer_count 0
set link_count 0
foreach inst [[block] getInsts] {
  if {[is_hold_buffer $inst]} {
    incr buffer_count
    set path_end [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -group_path_count 1] 0]
    set fields $no_path
    if {$path_end ne "" && ![$path_end is_unconstrained]} {
      set fields [path_fields $path_end]
    }
    puts $records [join [concat buffer [$inst getName] [[$inst getMaster] getName] [own_delay $inst $path_end] $fields] \t]
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    incr link_count
    set path_end [lindex [find_timing_paths -to [get_pins [$inst getName]/SI] -path_delay min -group_path_count 1] 0]
    set fields $no_path
    if {$path_end ne "" && ![$path_end is_unconstrained]} {
      set fields [path_fields $path_end]
    }
    puts $records [join [concat link [$inst getName] $fields] \t]
  }
}
puts $records "end $buffer_count $link_count"
close $records
puts "hold buffers $buffer_count, scan links $link_count"
