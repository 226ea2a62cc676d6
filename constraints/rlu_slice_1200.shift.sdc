# Shift mode of the 1.2 GHz grade (level rlu_slice_1200). Arranged as the 1.06 GHz grade's
# shift constraints, with the clocks at 10 ns for scan shift, the key budget at 336 ps and the
# result budget at 376 ps (scaled by 833/943), the bus at 515 ps, and every crossing bounded by
# the grade's core period of 833 ps.
# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The timer passes no clock edge through a clock gate whose test enable is at 1, which leaves
# every register behind a gate untimed. The gate is open in shift either way, so its test enable
# is held at 0 for timing while the scan flops keep scan_en at 1. The timer warns at each gate
# that the propagated 1 differs from the constraint, which is intended.
# A netlist of the kit's cells without a clock gate stops here, since its gated registers would
# otherwise go untimed without a word. A top that holds the block's shift timing model in place
# of its netlist has neither a clock gate nor a kit cell, and its arcs were written with the
# test enables held at 0, so there is nothing to hold.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_enables [get_pins [get_full_name $gate]/SE]
}
if {[llength $gate_enables] > 0} {
  set_case_analysis 0 $gate_enables
} elseif {[llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]] > 0} {
  error "shift constraints: no clock gate found in a netlist of the kit's cells"
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# KEY INTERFACE
set key_inputs [get_ports {key_valid key_vrf* key_addr*}]
set_input_delay {*}$clk_edge -max 336 $key_inputs
set_input_delay {*}$clk_edge -min 0 $key_inputs
set_output_delay {*}$clk_edge -max 336 [get_ports key_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports key_ready]

# RESULT INTERFACE
set_input_delay {*}$clk_edge -max 376 [get_ports res_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$clk_edge -max 376 $result_outputs
set_output_delay {*}$clk_edge -min 0 $result_outputs

# PASS-THROUGH BUS
set_input_delay {*}$clk_edge -max 515 [get_ports bus_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports bus_in*]
set_output_delay {*}$clk_edge -max 515 [get_ports bus_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports bus_out*]

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 1600 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1600 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# SCAN PORTS
# Chain 7 runs on ring_clk and the others on clk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 4000 $scan_core_inputs
set_input_delay {*}$clk_edge -min 0 $scan_core_inputs
set_output_delay {*}$clk_edge -max 4000 $scan_core_outputs
set_output_delay {*}$clk_edge -min 0 $scan_core_outputs
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESET INPUTS
# Both resets assert asynchronously and reach only their synchronizers, so they are bounded
# to one core period against the synchronizer flops and carry no removal check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# RING RESET INTO CLK
# The ring side's synchronized reset asserts u_ring_rst_core asynchronously. The copy releases
# four clk edges later, so the recovery path is bounded to one core period and removal is not checked.
set ring_reset [get_cells -hierarchical {u_ring_rst.rst_sync_n*}]
set_max_delay 833 -ignore_clock_latency -from $ring_reset -to [get_clocks clk]
set_false_path -hold -from $ring_reset -to [get_clocks clk]

# GRAY POINTER SYNCHRONIZERS
# Each FIFO pointer is Gray coded and enters a two-flop synchronizer in the other clock.
# One core period bounds the skew between its bits, and hold has no meaning across the clocks.
# Only the data pins are named, so a scan path into the same flops keeps its hold check.
set gray_first_stages [get_pins -hierarchical {*u_wr_gray_sync.meta*/D *u_rd_gray_sync.meta*/D}]
set_max_delay 833 -ignore_clock_latency -to $gray_first_stages
set_false_path -hold -to $gray_first_stages

# FIFO STORAGE
# The read side reads the storage words directly. A word is read only after its write pointer
# has passed the synchronizer, so it has been stable for two read cycles. One core period
# bounds the read into each FIFO's read clock (commands into clk, acknowledges into ring_clk).
set command_words [get_cells -hierarchical {*u_cmd_fifo.g_word*.word*}]
set_max_delay 833 -ignore_clock_latency -from $command_words -to [get_clocks clk]
set_false_path -hold -from $command_words -to [get_clocks clk]
set acknowledge_words [get_cells -hierarchical {*u_ack_fifo.g_word*.word*}]
set_max_delay 833 -ignore_clock_latency -from $acknowledge_words -to [get_clocks ring_clk]
set_false_path -hold -from $acknowledge_words -to [get_clocks ring_clk]
