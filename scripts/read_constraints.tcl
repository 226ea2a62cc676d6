# Reads a gate netlist of the kit's cells at SS and one SDC in the timer, and exits 0 only if
# the SDC reads to its end. CONSTRAINTS_NETLIST, CONSTRAINTS_TOP and CONSTRAINTS_SDC name the
# inputs.
source flow/settings.tcl

foreach vt $liberty_thresholds {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[llength $found] == 0} {
      error "no $group $vt SS library"
    }
    read_liberty [lindex $found 0]
  }
}
read_verilog $::env(CONSTRAINTS_NETLIST)
link_design $::env(CONSTRAINTS_TOP)
read_sdc $::env(CONSTRAINTS_SDC)
puts "read_constraints: $::env(CONSTRAINTS_SDC) read to its end"
