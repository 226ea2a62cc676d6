source flow/common.tcl
open_stage 9_cts $analysis_corners

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
flow_hook estimate 10_grt

# LAYERS
# Signals on M2 to M7, clocks on M4 to M7. M8 and M9 carry the supply alone.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTE
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# REPAIR ON THE ROUTES
# Wires now follow their routes, so setup and hold are repaired once more. Setup repair
# touches only the cells of failing paths, because resizing every cell here would undo
# the hold repair of the tree stage. The tree stays.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -few_cells
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

# The technology LEF has no antenna rules, so there is no antenna repair.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 10_grt

save_stage 10_grt
