# Reads a gate netlist and one SDC in the timer, and exits 0 only if the SDC reads to its end.
# CONSTRAINTS_LIBERTY (the cells' Liberty files), CONSTRAINTS_NETLIST, CONSTRAINTS_TOP and
# CONSTRAINTS_SDC name the inputs.
foreach file $::env(CONSTRAINTS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CONSTRAINTS_NETLIST)
link_design $::env(CONSTRAINTS_TOP)
read_sdc $::env(CONSTRAINTS_SDC)
puts "read_constraints: $::env(CONSTRAINTS_SDC) read to its end"
