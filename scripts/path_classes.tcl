source flow/common.tcl

# Setup at SS by path class, on a stage's database or the routed layout, under one grade's
# constraints.
foreach name {PATHS_LAYOUT PATHS_SDC PATHS_REPORT} {
  require {[info exists ::env($name)] && $::env($name) ne ""} "$name is not set"
}
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
foreach file [list $::env(PATHS_LAYOUT) $::env(PATHS_SDC) $spef] {
  require {$file eq "" || [file readable $file]} "cannot read $file"
}
if {[info exists ::env(PATHS_THREADS)]} {
  set_thread_count $::env(PATHS_THREADS)
}

read_db $::env(PATHS_LAYOUT)
flow_hook open path_classes
read_libraries SS

# PARASITICS
# Extracted wires where a SPEF is given, else the placement's estimate.
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# CLOCKS
# The tree stands once the clock port drives buffers and inverters alone. Before it, the
# clocks stay ideal and the port budgets count from the clock edge.
set ::clock_tree_built 1
foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![pass_through [$iterm getInst]]} {
    set ::clock_tree_built 0
  }
}
read_sdc $::env(PATHS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "path classes: $::env(PATHS_LAYOUT), [expr {$spef ne "" ? $spef : "placement estimate"}],\
 $::env(PATHS_SDC), clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# PATHS_CLASSES may name another class file in place of the flow's own.
source [expr {[info exists ::env(PATHS_CLASSES)] ? $::env(PATHS_CLASSES) : "flow/path_classes.tcl"}]
report_path_classes $::env(PATHS_REPORT)
