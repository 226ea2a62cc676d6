source flow/settings.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set view $::env(VIEWS_VIEW)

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
if {$view eq "flat"} {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  set ::clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc

  # Clock arrival at each clock's reference register, for the model's port budgets
  set references {}
  foreach clock {clk ring_clk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend references [list $clock $early $late [get_full_name $pin]]
  }
}

# MODEL IN A TOP
# The top has the block's ports and one instance of the model, with clocks propagated as at a
# top after its tree. Its port budgets count from the clock ports, since the model has no
# reference register. The comparison adds the flat layout's reference arrival back.
if {$view eq "model"} {
  set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "$views/${design}_$corner.lib"}]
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

  # The SDC's exceptions and derates on inner cells and pins match nothing here.
  set ::clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
  # The model's arcs were written under the SDC's derates, so they are not applied again.
  unset_timing_derate
  set references {}
}

# WORST SLACK OF EACH PORT GROUP
# The models are written from the functional SDC, so shift compares the scan ports alone.
set groups {key {key_*} result {res_*} bus {bus_in* bus_out*} ring {ring_in_* ring_out_*} scan {scan_in* scan_out*}}
if {$mode eq "shift"} {
  set groups [dict filter $groups key scan]
}
# A group's inputs are timed from the port and its outputs to it, setup (max) and hold (min).
set inputs [lmap port [all_inputs] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set report [open $::env(VIEWS_OUT) w]
puts $report "# view $view corner $corner mode $mode"
foreach reference $references {
  puts $report [join [list reference {*}$reference] "\t"]
}
foreach {group patterns} $groups {
  foreach direction {input output} {
    set members {}
    foreach pattern $patterns {
      lappend members {*}[lsearch -all -inline -glob [set ${direction}s] $pattern]
    }
    if {[llength $members] == 0} continue
    foreach side {max min} {
      if {$direction eq "input"} {
        set found [find_timing_paths -from [get_ports $members] -path_delay $side -sort_by_slack -group_path_count 1]
      } else {
        set found [find_timing_paths -to [get_ports $members] -path_delay $side -sort_by_slack -group_path_count 1]
      }
      if {[llength $found] == 0} {
        puts $report [join [list $group $direction $side none - -] "\t"]
        continue
      }
      set path [lindex $found 0]
      set slack [format %.2f [expr {1e12 * [$path slack]}]]
      puts $report [join [list $group $direction $side $slack [get_full_name [[$path path] pin]] [llength $members]] "\t"]
    }
  }
}
close $report
