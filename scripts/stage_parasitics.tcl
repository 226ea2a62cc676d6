source flow/common.tcl

# Wires of a global-routed stage at TT, as SPEF, with its netlist.
set stage $::env(ESTIMATE_STAGE)
set folder $::env(ESTIMATE_DIR)
open_stage $stage TT
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -global_routing -spef_file $folder/$stage.spef
write_verilog $folder/$stage.v
