source flow/common.tcl
if {[info exists ::env(POWER_THREADS)]} {
  set_thread_count $::env(POWER_THREADS)
}

foreach name {POWER_LAYOUT POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE POWER_TABLE} {
  require {[info exists ::env($name)] && $::env($name) ne ""} "$name is not set"
}
foreach name {POWER_LAYOUT POWER_SPEF POWER_SDC POWER_SAIF} {
  require {[file readable $::env($name)]} "$name: no file $::env($name)"
}

# DESIGN AT TT
read_db $::env(POWER_LAYOUT)
read_libraries TT
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The SAIF file holds the nets of the simulated slice under POWER_SCOPE. Every pin that it
# leaves out would fall back to the default activity, so the annotated share is counted.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    }
  }
}
require {$pins > 0} "no connected pins in $::env(POWER_LAYOUT)"
puts [format "annotated pins %d of %d, %.2f%%" $annotated $pins [expr {100.0 * $annotated / $pins}]]

# INSTANCE TABLE
# Columns as in the sign-off run's instance table, in watts.
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "annotated pins $annotated of $pins"
puts "table $::env(POWER_TABLE)"
