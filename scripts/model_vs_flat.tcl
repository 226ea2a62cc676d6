source flow/settings.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set view $::env(VIEWS_VIEW)
# VIEWS_SDC names another level's constraints of the same mode, for the model sessions alone.
set constraints [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/$design.$mode.sdc"}]
if {[info exists ::env(VIEWS_SDC)] && $view ne "model"} {
  error "VIEWS_SDC serves the model sessions only, not the $view session"
}

# LIBRARIES
# The model session needs the kit's cells too, for the driving cell of the port environment.
foreach vt $liberty_thresholds {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      error "no $group $vt $corner library"
    }
    read_liberty [lindex $found 0]
  }
}

# FLAT LAYOUT
# Rising arrival of a clock at a pin, early and late
proc rising_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The model's clock arcs start at an undriven port and carry the port's own net to the tree
# root, where flat timing puts that net into the driving cell's delay. A session of its own
# times the port nets as the model's writer does, from the SDC without its driving cells.
# Flat timing reads the whole SDC, since without the driving cells another register can
# come nearest the mean clock arrival and the port budgets would move.
if {$view eq "flat"} {
  set port_nets [file join $::env(VIEWS_WORK) ${mode}_${corner}_ports.tsv]
  exec env VIEWS_VIEW=ports VIEWS_OUT=$port_nets \
    [info nameofexecutable] -no_splash -exit -threads 1 [info script] \
    > [file rootname $port_nets].log 2>@1
}

if {$view in {flat ports}} {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  set ::clock_tree_built 1
}

# CLOCK PORT NETS
if {$view eq "ports"} {
  set undriven [file join $::env(VIEWS_WORK) ${mode}_${corner}_undriven.sdc]
  set source [open $constraints]
  set target [open $undriven w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $undriven
  set report [open $::env(VIEWS_OUT) w]
  foreach clock {clk ring_clk} {
    set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    if {[llength $loads] != 1} {
      error "$clock drives [llength $loads] pins, not one tree root"
    }
    puts $report [join [list $clock {*}[rising_arrival $clock $loads] [get_full_name $loads]] "\t"]
  }
  close $report
  exit
}

if {$view eq "flat"} {
  # In shift the clock gates' test enable is held at 1, and the timer then passes no clock
  # edge through a gate, which leaves every register behind one untimed. The gate is open
  # either way, so its test enable is set to 0 and the clock passes as in the model's
  # functional mode. This must come ahead of the SDC, which refers its port budgets to the
  # register nearest the mean clock arrival. Without the gated registers that would be an
  # ungated one (u_ring_rst.settle on ring_clk, 9.5 ps later at SS than the reference
  # recorded below).
  if {$mode eq "shift"} {
    set enables {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
      lappend enables [get_pins [get_full_name $gate]/SE]
    }
    if {[llength $enables] == 0} {
      error "no clock gate found for the shift session"
    }
    set_case_analysis 0 $enables
  }
  read_sdc $constraints

  # Clock arrival at each clock port and at the clock's reference register, early and late.
  # The port's arrival is the tree root's less the port net's own delay, which the model's
  # arcs hold. A top adds the driver's delay itself, so the comparison adds back only the
  # insertion from the port to the reference register.
  set source [open $port_nets]
  set measured [split [string trim [read $source]] "\n"]
  close $source
  set references {}
  set notes {}
  foreach clock {clk ring_clk} {
    set found [lsearch -inline -index 0 [lmap line $measured {split $line "\t"}] $clock]
    if {[llength $found] != 4} {
      error "$port_nets holds no port net of $clock"
    }
    lassign $found -> net_early net_late root
    set reference [lindex [at_mean_arrival $clock] 3]
    lassign [rising_arrival $clock [get_pins $root]] root_early root_late
    lappend references [list $clock [format %.3f [expr {$root_early - $net_early}]] \
                          [format %.3f [expr {$root_late - $net_late}]] \
                          {*}[rising_arrival $clock $reference] [get_full_name $reference]]
    lappend notes "# $clock root $root: $root_early:$root_late driven,\
      $net_early:$net_late from an undriven port"
  }
}

# MODEL IN A TOP
# The top has the block's ports and one instance of the model. Its clocks are propagated as
# at a top after its tree, and the port budgets count from the clock ports, since the model
# has no reference register.
if {$view eq "model"} {
  set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "$views/$library.lib"}]
  read_liberty $model
  set cell [sta::find_liberty_cell $design]
  if {$cell eq "NULL"} {
    error "$model has no cell $design"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set range ""
    set bit $name
    if {[$port is_bus]} {
      regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb
      set range "\[$msb:$lsb\] "
      set bit "$name\[$lsb\]"
    }
    lappend names $name
    lappend declarations "  [get_property [get_lib_pins $design/$bit] direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish

  set top $::env(VIEWS_WORK)/${design}_model_top.v
  set file [open $top w]
  puts $file "module ${design}_model_top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design ${design}_model_top

  # The SDC's exceptions and derates on inner cells and pins match nothing here. The model's
  # arcs are nominal delays, so its global derates apply to them as to any cell.
  set ::clock_tree_built 1
  read_sdc $constraints
  set references {}

  # Clock arrival behind each clock port's driver, which drives the model's lumped pin load
  # where flat timing drives the routed net
  foreach clock {clk ring_clk} {
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins u_block/$clock]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at the model"
    }
    lappend references [list $clock $early $late]
  }
}

# PORT GROUPS
# Each group's ports are timed against one clock, so that one reference arrival serves the
# whole group. Chain 7 of the scan ports runs on ring_clk.
set groups {
  key clk {key_*}
  result clk {res_*}
  bus clk {bus_in* bus_out*}
  ring ring_clk {ring_in_* ring_out_*}
  scan clk {{scan_in\[[0-6]\]} {scan_out\[[0-6]\]}}
  scan_ring ring_clk {{scan_in\[7\]} {scan_out\[7\]}}
}
# The clock ports start the model's arcs and scan_en is constant in either mode. The resets
# are bounded by a maximum delay that ignores clock latency, which the model's setup arcs
# include, so their slacks differ by the insertion and are not compared.
set outside {clk clock ring_clk clock scan_en constant rst_n reset rst_ring_n reset}

set inputs [lmap port [all_inputs] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port [concat $inputs $outputs] {
  set grouped [dict exists $outside $port]
  foreach {group clock patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set grouped 1
      }
    }
  }
  if {!$grouped} {
    error "port $port is in no group"
  }
}

# Shift, with its own models, compares the scan ports, which only it times apart from func.
if {$mode eq "shift"} {
  set groups [lrange $groups 12 end]
}
set members {}
foreach {group clock patterns} $groups {
  foreach direction {input output} {
    foreach pattern $patterns {
      foreach port [lsearch -all -inline -glob [set ${direction}s] $pattern] {
        lappend members [list $group $direction $port $clock]
      }
    }
  }
}

# WORST PATH OF EACH GROUP
set paths [open [file rootname $::env(VIEWS_OUT)].paths w]
foreach {group clock patterns} $groups {
  foreach direction {input output} {
    set ports [lmap member $members {
      if {[lindex $member 0] ne $group || [lindex $member 1] ne $direction} continue
      lindex $member 2
    }]
    if {[llength $ports] == 0} continue
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks $ends [get_ports $ports] -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 2
      puts $paths "### $group $direction $side\n[sta::redirect_string_end]"
    }
  }
}
close $paths

# WORST SLACK OF EACH PORT
# Every port is timed with common-path credit and again without it, which a model can't
# take. Each switch of the credit times the whole design again, so it is switched once.
proc port_slacks {members} {
  set slacks {}
  foreach member $members {
    lassign $member group direction port
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set found [find_timing_paths $ends [get_ports $port] -path_delay $side -sort_by_slack -group_path_count 1]
      if {[llength $found] == 0} {
        dict set slacks $port $side [list none -]
        continue
      }
      set path [lindex $found 0]
      dict set slacks $port $side [list [format %.2f [expr {1e12 * [$path slack]}]] \
                                    [get_full_name [[$path path] pin]]]
    }
  }
  return $slacks
}

set credited [port_slacks $members]
set ::sta_crpr_enabled 0
set bare [port_slacks $members]
set ::sta_crpr_enabled 1

set report [open $::env(VIEWS_OUT) w]
puts $report "# view $view corner $corner mode $mode"
if {$view eq "flat"} {
  puts $report [join $notes "\n"]
}
foreach reference $references {
  puts $report [join [list reference {*}$reference] "\t"]
}
foreach {port reason} $outside {
  puts $report [join [list outside $port $reason] "\t"]
}
foreach member $members {
  lassign $member group direction port clock
  foreach side {max min} {
    lassign [dict get $credited $port $side] slack pin
    set bare_slack [lindex [dict get $bare $port $side] 0]
    if {$slack eq "none"} {
      set bare_slack -
    }
    puts $report [join [list port $group $direction $side $port $clock $slack $bare_slack $pin] "\t"]
  }
}
close $report
