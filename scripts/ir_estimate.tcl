source flow/common.tcl

# The placed layout by default; IR_LAYOUT names another database and IR_SCALE multiplies
# every instance's power, as for the virus map at 1.25 times.
set layout [expr {[info exists ::env(IR_LAYOUT)] ? $::env(IR_LAYOUT) : "$results/placed"}]
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0}]
set sources [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$results/ir"}]
file mkdir $sources
puts [exec python3 scripts/ir_sources.py --def $layout.def --out $sources --voltage $supply_voltage]

read_db $layout.odb
flow_hook open ir
read_libraries TT
read_sdc [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : $sdc_file}]
source $platform/setRC.tcl
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# CELL POWER
# With IR_ACTIVITY, each pin toggles as in the virus run of the final netlist, from a table
# of lines 'set "::so::activity(INSTANCE.PIN)" {TRANSITIONS_PER_SECOND DUTY}'. Without it,
# virus-like activity is assumed: every net toggles in 30% of the cycles, and the
# pass-through bus, which carries random data, in half of them.
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set activity_source $::env(IR_ACTIVITY)
  set table [open $activity_source]
  set toggles [dict create]
  while {[gets $table line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set toggles [string map {\\ {}} $name] [list $density $duty]
    }
  }
  close $table
  set annotated 0
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      set key $name.[[$iterm getMTerm] getName]
      if {[dict exists $toggles $key] && [$iterm getNet] ne "NULL"} {
        lassign [dict get $toggles $key] density duty
        set_power_activity -pins [get_pins [$iterm getName]] -density [expr {$density * 1e-12}] -duty $duty
        incr annotated
      }
    }
  }
  foreach port [get_ports *] {
    set key [get_full_name $port]
    if {[dict exists $toggles $key] && [get_property $port direction] eq "input" && $key ni $cts_clocks} {
      lassign [dict get $toggles $key] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
  }
  require {$annotated > 0} "no pin of the design is named in $activity_source"
  set activity_note "activity of $annotated pins from $activity_source"
} else {
  set cell_activity 0.3
  set bus_activity 0.5
  set_power_activity -global -activity $cell_activity
  set_power_activity -input_ports [get_ports bus_in*] -activity $bus_activity
  set bus_outputs [get_pins {u_bus_stage_a.*/QN u_bus_stage_b.*/QN}]
  require {[llength $bus_outputs] == 640} "expected 640 bus stage flops, found [llength $bus_outputs]"
  set_power_activity -pins $bus_outputs -activity $bus_activity
  set activity_note "assumed activity: $cell_activity toggles a cycle on every net, $bus_activity on the bus"
}
report_power > $sources/power.rpt

# MACRO POWER
# 4 mW per macro at one access a cycle, spread over its rails. Over the virus window of
# +test=virus a cache way is read 0.893 and written 0.223 times a cycle, and a bank read
# 0.446 and written 0.029 times. The Liberty view's own figure is taken out, so each macro
# draws exactly this. IR_MACRO_SCALE multiplies it, for the margin against the rule. The rule
# is an energy per access, so IR_ACCESS_MW gives a faster grade's figure (4.53 mW at 833 ps).
set access_mw [expr {[info exists ::env(IR_ACCESS_MW)] ? $::env(IR_ACCESS_MW) : 4.0}]
set macro_scale [expr {[info exists ::env(IR_MACRO_SCALE)] ? $::env(IR_MACRO_SCALE) : 1.0}]
set accesses [dict create fakeregfile_128x64 1.116 fakeram_256x64 0.476]
set corner [sta::cmd_corner]
set cell_mw 0.0
set macro_mw 0.0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
  if {[dict exists $accesses $master]} {
    set power [expr {$macro_scale * $access_mw * 1e-3 * [dict get $accesses $master]}]
    set macro_mw [expr {$macro_mw + 1e3 * $scale * $power}]
  } else {
    set cell_mw [expr {$cell_mw + 1e3 * $scale * $power}]
  }
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
  }
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $sources/summary.rpt w]
puts $summary [format "layout %s, power scaled by %.2f, macros by %.2f more: %.1f mW in all, %.1f mW of it in the macros" \
                 $layout $scale $macro_scale [expr {$cell_mw + $macro_mw}] $macro_mw]
puts $summary $activity_note
foreach net {VDD VSS} {
  with_output_to_variable log {
    analyze_power_grid -net $net -vsrc $sources/$net.loc -voltage_file $sources/$net.voltage.csv
  }
  puts $log
  require {[regexp {Worstcase IR drop: *([0-9.eE+-]+) V} $log -> drop]} "no worst drop reported for $net"
  puts $summary [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1e3 * $drop}] \
                   [expr {100.0 * $drop / $supply_voltage}] $supply_voltage]
}
close $summary
puts [exec cat $sources/summary.rpt]
