source flow/common.tcl
open_stage 12_hold $analysis_corners

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run unbroken.
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 13_fill

# FINAL
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $filler_masters $results/final.v

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 13_fill
