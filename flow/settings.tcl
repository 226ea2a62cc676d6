# COMMON
set design rlu_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/rlu_slice.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rlu_slice_1200.func.sdc"}]
set threads 8
set thresholds {L R SL}                       ;# LEF suffixes of the three Vt libraries
set liberty_thresholds {LVT RVT SLVT}
set timing_corner SS
set analysis_corners {SS FF}                  ;# setup at SS, hold at FF, one session
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set delay_cell_pattern */HB*xp67_ASAP7_75t_*   ;# for hold repair alone

# FLOORPLAN
# Standard cells of the placed scan netlist plus macros, over the core. The outline was fixed
# at RTL freeze from 52%; release 3.0's clock gating took out 4,450 enable multiplexers and
# 3,400 inverters in the same outline, which leaves 50%.
set floorplan_utilization 0.50
set floorplan_aspect 1.6                      ;# outline width over height
set floorplan_margin 2.16                     ;# die edge to core edge, a whole number of rows and sites
# The outline is frozen at RTL freeze: the 18-thread scan netlist (5,954 um2 of cells) and
# the macros (6,742 um2) at 52% gave this core, and the netlist no longer sizes it.
set floorplan_core_size {198.936 122.850}
set signal_layers {M2 M7}                     ;# M1 stays inside the cells
set clock_layers {M4 M7}
set supply_layers {M8 M9}                     ;# power only, never a signal

# Utilization may drift this far from the target before the outline has to be redone.
# A resynthesis after the freeze moves the scan netlist's cell area by up to 4%, which is
# 1.9 points of utilization at this ratio of cells to macros.
set floorplan_utilization_tolerance 0.02

# SCAN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_keep_out {u_*_rst.* u_*_rst_core.* *.meta*}   ;# reset synchronizers, first sync stages
set scan_enable scan_en
set scan_chains_core 7                        ;# chains 0 to 6, on clk
set scan_chain_ring 7                         ;# chain 7, on ring_clk
set scan_clocks {clk ring_clk}
set scan_band 5.4                             ;# height of the rows that a chain snakes through

# MACROS
# Bands from the north core edge down; the south band takes what is left.
set band_north 35.0
set band_thread 22.0
set band_banks 42.0
set band_south 20.0
set cache_pair_pitch 50.0                     ;# centre to centre of the two cache pairs
set cache_channel 10.0                        ;# between the facing ways of one pair
set bank_gap 4.0                              ;# back to back between bank pairs
set macro_halo 1.08                           ;# rows kept this far from every macro edge
set row_min_width 4.0                         ;# row pieces narrower than this beside macros are dropped
set channel_max_density 0.5                   ;# placement density in the macro channels
set bus_stage_width 12.0                      ;# fence of each bus stage at its end of the south band
set ring_out_stage u_ring_stop.*              ;# the ring stop's registers, all of them ring_out's
set ring_out_depth 6.0                        ;# fence beside the ring_out pins on the south edge
set ring_out_reach 4.0                        ;# um beyond the pins' span, either side

# PINS
set pin_table flow/pins.tsv                   ;# release 1.0's pins, frozen with the outline

# TAP
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0                         ;# well taps within 30 um of every cell, with margin

# PDN
set supply_voltage 0.70                       ;# typical corner, for the drop estimate
set pdn_cut_pitch_m6_m7 0.078                 ;# V6 cuts of the default array stand too close
set pdn_cut_pitch_m8_m9 0.114                 ;# V8 cuts likewise
# The kit gives M8 and M9 no resistance, which stops the drop analysis. Sign-off takes
# 0.01 kohm/um for both (0.4 ohm a square at the least width), so the estimate does too.
set supply_layer_rc {M8 0.01 M9 0.01}

# PLACEMENT
set place_density 0.60
set place_pad 1                               ;# sites either side of each cell
set place_setup_margin 0.0                    ;# ps, on ideal clocks
set port_buffer BUFx2_ASAP7_75t_R
# Data inputs whose minimum input delay is 0 take a delay cell as their port buffer. At FF it
# holds the data past the capturing register's clock, in place of the one to three hold
# cells that hold repair strung behind a plain buffer in release 2.0. Repair may not size it,
# since setup repair would take it back to a plain buffer.
# The cell follows each group's hold need at FF. Run t9's extracted wires left bus_in's
# stage 11 ps late against the reference register with OCV, so HB2 fell about 8 ps short and
# hold repair added 530 cells on the 320 bits; the key and ring inputs need
# about 20 ps more than bus_in.
set delayed_inputs {bus_in* HB4xp67_ASAP7_75t_R key_* HB4xp67_ASAP7_75t_R res_ready HB3xp67_ASAP7_75t_R
  ring_in_* HB4xp67_ASAP7_75t_R scan_in* HB4xp67_ASAP7_75t_R}
# The placed and repaired layout may miss setup by 5% of the 833 ps period on ideal clocks.
# The clock tree stage repairs the rest against the real tree.
set place_setup_floor -41.0

# Spare groups on a grid of 10 by 5 over the core, and one more between four grid points
# wherever the placed logic is denser than the core's mean by 5% or more. The gates are sized for
# a compare of 17 inputs from two or three groups (Spare cells in the specification). The kit
# has no two-input mux, so an AO22 with a spare inverter on its select stands in.
set spare_columns 10
set spare_rows 5
set spare_dense_ratio 1.05
set spare_dense_least 8                       ;# dense-tile groups of the plan (58 groups in all)
# Spare cells over all standard cells. The plan's 820 cells were 1.8% of release 2.0's cells
# and are 2.2% of release 3.0's smaller netlist.
set spare_share {0.005 0.025}
set spare_dense_free 0.5                      ;# of a tile's area, outside macros, halos and fences
set spare_margin 2.0                          ;# um, from macro halos, fences and the core edge
set spare_min_spacing 8.0                     ;# um, a moved group this close to another is dropped
set spare_reach 30.0                          ;# um, from any row to the nearest group
# Floorplan bands from the north core edge, each with its height in um and the least count of
# groups that the plan puts in it: the base grid's points (10 north, 16 in the thread band, 8
# between the banks and 10 south, after the moves off the macros), and in the north and
# thread bands four or more dense-tile groups on top.
set spare_bands {north 35.0 14 thread 22.0 20 bank 42.0 8 south 23.85 10}
set spare_gates {nand4a NAND4xp75_ASAP7_75t_SL nand4b NAND4xp75_ASAP7_75t_SL nor4a NOR4xp75_ASAP7_75t_SL
  nor4b NOR4xp75_ASAP7_75t_SL nand3 NAND3x1_ASAP7_75t_SL nor3 NOR3x1_ASAP7_75t_SL aoi22 AOI22x1_ASAP7_75t_SL
  oai22 OAI22x1_ASAP7_75t_SL mux AO22x1_ASAP7_75t_SL inva INVx2_ASAP7_75t_SL invb INVx2_ASAP7_75t_SL
  buf BUFx4_ASAP7_75t_SL}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_clocks {clk ring_clk}
set spare_tie TIELOx1_ASAP7_75t_R

# CTS
set cts_clocks {clk ring_clk}
set cts_max_skew 40.0                         ;# ps, half the target, for routing and the macro pins
set cts_wire_layer M5                         ;# clock wires are estimated as M5
set macro_clock_pin_count 16                  ;# rclk and wclk of each cache way, clk of each bank
set macro_clock_buffer BUFx12f_ASAP7_75t_R     ;# one for each 25 fF macro clock pin
set macro_clock_levels 5                      ;# tree levels above the leaf's parent that a macro may join
# The macros are clocked this much ahead of the registers' mean at SS. Their read data then
# gains it, and their inputs, which had over 200 ps of setup slack in release 2.0, need
# that much less hold delay. The skew over all sinks stays under its limit.
set macro_clock_lead 30.0
# The first bus stage is clocked this much ahead of the mean on placement estimates, so that
# bus_in needs less hold delay. Aimed 30 ps ahead, runs t9 and t10 came out 20 and 30 ps ahead
# on extracted wires at SS. Aimed 35 ps ahead, run t12 came out 45.4 ps ahead, 1.7 ps inside
# the sign-off's window of 47.15 ps (5% of the period) for registers on port paths, with the
# skew over all sinks 0.8 ps under its limit, and run t6, aimed 45 ps ahead, past both.
set bus_in_stage u_bus_stage_a.*
set bus_in_clock_lead 30.0
set bus_in_clock_levels 4
# The tap never joins the port's net or the first level below it. Their long trunk wires read
# 30 ps slower on placement estimates than routed, so run t8's tap on the port's net came out
# 94 ps ahead of the mean where it was aimed 28 ps ahead.
set bus_in_clock_top_levels 2
set bus_in_tap_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set macro_tap_buffers {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# A leaf buffer that takes spare flops may step up through these sizes until every clock pin
# on it switches within 90 ps at SS, about 58 ps at TT against the sign-off's 60 ps. Run
# grade1 left a ring_clk leaf (a BUFx3 with five spare flops over 52 um) at 69.8 ps at TT.
set spare_leaf_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set spare_leaf_slew 90.0
set setup_margin 10.0                         ;# ps
# Power recovery spends setup slack beyond this. At 833 ps it keeps the grade's design margin
# of 10 ps, the 15 ps by which placement estimates read below extracted wires in 2.0, and 10 ps
# for the walker's read stage, which loses slack from the tree to routing.
set recover_power_margin 35.0
# Hold is repaired with this much in hand at FF, for the difference between estimated
# and extracted wires.
set hold_margin 10.0

# ROUTING
# Share of each layer's tracks kept from global routing. The overflow at 0.25 was all
# horizontal (bus_out at the east end of the south band, and over the west cache pair),
# with M4 and M6 at 41% usage against 17 to 28% on M3, M5 and M7, so the horizontal layers
# that carry the bus and the crossbar keep less.
set route_adjustments {M2-M7 0.25 M4 0.10 M6 0.10}
set route_time_limit 5400                     ;# s, the detailed router stops with what is left

# HOLD
# After routing, hold is judged again on extracted wires at the three corners that sign-off
# times. A delay cell goes where its path keeps the margin and this guard without it.
set hold_corners {SS TT FF}
set hold_removal_guard 2.0                    ;# ps
set hold_rounds 2                             ;# repair, route and extract

# FILL
# A gap takes fill of its neighbours' threshold voltage, so all three are given. The decap
# cells fill wide gaps with one instance, where the plain fillers would take ten or more.
set filler_masters {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${base}_ASAP7_75t_$vt
  }
}
