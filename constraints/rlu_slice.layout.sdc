# LAYOUT ADDITIONS
# Read by each grade's layout SDC after that grade's functional constraints: what the layout
# holds beyond the sign-off modes.

# SCAN ENABLE
# Layout leaves scan_en free, so that the shift paths through the scan flops get hold repair
# against the functional clocks. The sign-off modes hold it at 0 or 1.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_edge -max 300 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
# scan_en is static within a mode. Each flop that it reaches times it against its own clock,
# so the launch on the other clock is cut.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
# Both sign-off modes hold scan_en constant, so its own paths to the scan flops' and clock
# gates' SE pins have no hold check there. Left free here, they would take delay cells that
# no mode needs (one on scan_en in run h1). Their setup keeps the buffer tree timed.
set_false_path -hold -from [get_ports scan_en]

# RING OUTPUTS
# The layout holds each ring output's clock-to-output under 430 ps at SS, so that the 85 bits
# leave the block within 100 ps of each other. Timing repair would otherwise size their cells
# down to the least that the 1.6 ns budget needs. The sign-off modes keep that budget.
set_output_delay {*}$ring_edge -max 3675 $ring_outputs


# FILL PATH RESERVE
# A metal ECO on the spare cells joins the fill enable. Release 1.1's reserved-code compare
# of the result bits costs about 212 ps, release 2.1's range compare of the key's first byte
# about 305 ps. The layout keeps 330 ps of setup slack on the paths from the completion
# registers, which repair and power recovery would otherwise spend (240 ps were left in run
# respin3). The sign-off modes keep the period. The bound follows the grade's core period
# (613 ps at 943, 503 ps at 833).
set fill_reserve 330
set completion_registers [get_cells {u_threads.done_* u_threads.fill_*}]
set_max_delay [expr {[get_property [get_clocks clk] period] - $fill_reserve}] -from $completion_registers
# A chain that ends on a completion register drives its scan output from it. That path carries
# no ECO, so it keeps the period that the sign-off modes give it, less the port's output delay.
set_max_delay [get_property [get_clocks clk] period] -from $completion_registers -to [get_ports {scan_out*}]
