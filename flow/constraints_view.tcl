source flow/common.tcl

# A mode's constraints as they stand on the tree, with each port budget referred to the
# register nearest the mean clock arrival, so that they read without the project's helpers.
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set constraints [expr {[info exists ::env(HANDOFF_GRADE)] ? "$::env(HANDOFF_GRADE).$mode" : "$design.$mode"}]
read_db $results/final.odb
flow_hook open handoff
read_libraries $timing_corner
read_spef $views/$design.spef

set ::clock_tree_built 1
read_sdc constraints/$constraints.sdc
write_sdc $views/$constraints.sdc
