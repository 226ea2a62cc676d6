# PARTS COMMON TO BOTH GRADES
# Both levels, rlu_slice at 943 ps and rlu_slice_1200 at 833 ps, judge one layout: the same
# files, hand-off views, planted faults, crossings, macros, scan ports and power feeds.

[files]
synth = "build/synth/rlu_slice.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# COMMITTED HAND-OFF VIEWS
# The abstract and the timing models under handoff/ are copies of the last hand-off build
# (make handoff, then make handoff-views).
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"


# PLANTED FAULTS
# The sign-off's mutants are drawn from the text, so the RTL with one uncached range left out
# stands as a fault each: the bench must fail on each copy (the latency run's range edges).
[[fault]]
name = "uncached_this_network_dropped"
build = "sed -i 's/^  assign dest_this_network = .*/  assign dest_this_network = 1'\\''b0;/' rtl/rlu_threads.sv"
fails = "bench"

[[fault]]
name = "uncached_loopback_dropped"
build = "sed -i 's/^  assign dest_loopback = .*/  assign dest_loopback = 1'\\''b0;/' rtl/rlu_threads.sv"
fails = "bench"

[[fault]]
name = "uncached_multicast_dropped"
build = "sed -i 's/^  assign dest_multicast = .*/  assign dest_multicast = 1'\\''b0;/' rtl/rlu_threads.sv"
fails = "bench"

# Mutants 4 and 21 of the draw (the completion register's leaf flag held at 1, and bit 1 of thread
# 10's level count inverted) change no port, as make check-mutant-proofs shows, so no bench can
# fail on them. These two faults stand beside them, one on each of the runs written for them: a
# walk that stops without a leaf filled (the errors run's repeats alone), and bit 0 of the same
# level count inverted, so that thread 10 walks past the level limit (its thread groups).
[[fault]]
name = "walk_errors_filled"
build = '''sed -i "s/^  assign fill_valid = done_valid && done_leaf && !done_reserved && /  assign fill_valid = done_valid \\&\\& /" rtl/rlu_threads.sv'''
fails = "bench"

[[fault]]
name = "thread_10_level_bit_0_inverted"
build = '''sed -i -e "s/(level == LEVEL_W'(MAX_LEVELS))/((level ^ LEVEL_W'(t == 10 ? 1 : 0)) == LEVEL_W'(MAX_LEVELS))/" -e "s/level <= level + 1'b1;/level <= (level ^ LEVEL_W'(t == 10 ? 1 : 0)) + 1'b1;/" rtl/rlu_threads.sv'''
fails = "bench"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cmd.u_ack_fifo.rd_gray", "u_ring_cmd.u_ack_fifo.wr_gray", "u_ring_cmd.u_cmd_fifo.rd_gray", "u_ring_cmd.u_cmd_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage", "u_core_rst.released", "u_port_rst.stage", "u_port_rst.released"]
reason = "the core reset input, asserted asynchronously into its synchronizers in clk, which pass it on through two plain flops"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_rst.stage", "u_ring_rst.released"]
reason = "the ring reset input, asserted asynchronously into its synchronizer in ring_clk, which passes it on through two plain flops"

[[crossing]]
scheme = "reset"
from = ["u_ring_rst.rst_sync_n"]
reason = "the ring side's reset, copied into clk by its own synchronizer so the clk halves stay clear until the ring side is released"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cmd.u_ack_fifo.g_word[*].word"]
to = ["u_ring_stop.ring_out_data"]
reason = "acknowledge FIFO words, read in ring_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cmd.u_cmd_fifo.g_word[*].word"]
to = ["u_ring_cmd.cmd"]
reason = "command FIFO words, loaded in clk only behind the synchronized write pointer"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Scan ports carry a budget of their own in both modes. In shift every other port keeps its
# functional delay, so the shift entry holds them to the smallest functional budget.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# POWER FEEDS
# Each bump is a 16 um pad on a 50 um grid centred on the die, VDD at the centre and the
# rails alternating, fed at points on the M9 straps of its net under the pad. The points are
# written by scripts/ir_sources.py --toml from the final DEF (make power-sources). Each level
# gives its macros' power beside them.
[power]
from_ns = "virus_from_ns"                  # the virus window alone, without reset and lead-in
to_ns = "virus_to_ns"
sources.VDD = [
  ["M9", 7.160, 58.252],
  ["M9", 7.160, 63.585],
  ["M9", 7.160, 68.918],
  ["M9", 47.160, 8.252],
  ["M9", 47.160, 13.585],
  ["M9", 47.160, 18.918],
  ["M9", 47.160, 108.252],
  ["M9", 47.160, 113.585],
  ["M9", 47.160, 118.918],
  ["M9", 55.160, 8.252],
  ["M9", 55.160, 13.585],
  ["M9", 55.160, 18.918],
  ["M9", 55.160, 108.252],
  ["M9", 55.160, 113.585],
  ["M9", 55.160, 118.918],
  ["M9", 95.160, 58.252],
  ["M9", 95.160, 63.585],
  ["M9", 95.160, 68.918],
  ["M9", 103.160, 58.252],
  ["M9", 103.160, 63.585],
  ["M9", 103.160, 68.918],
  ["M9", 151.160, 8.252],
  ["M9", 151.160, 13.585],
  ["M9", 151.160, 18.918],
  ["M9", 151.160, 108.252],
  ["M9", 151.160, 113.585],
  ["M9", 151.160, 118.918],
  ["M9", 159.160, 8.252],
  ["M9", 159.160, 13.585],
  ["M9", 159.160, 18.918],
  ["M9", 159.160, 108.252],
  ["M9", 159.160, 113.585],
  ["M9", 159.160, 118.918],
  ["M9", 199.160, 58.252],
  ["M9", 199.160, 63.585],
  ["M9", 199.160, 68.918],
]
sources.VSS = [
  ["M9", 3.160, 8.252],
  ["M9", 3.160, 13.585],
  ["M9", 3.160, 18.918],
  ["M9", 3.160, 108.252],
  ["M9", 3.160, 113.585],
  ["M9", 3.160, 118.918],
  ["M9", 51.160, 58.252],
  ["M9", 51.160, 63.585],
  ["M9", 51.160, 68.918],
  ["M9", 59.160, 58.252],
  ["M9", 59.160, 63.585],
  ["M9", 59.160, 68.918],
  ["M9", 99.160, 8.252],
  ["M9", 99.160, 13.585],
  ["M9", 99.160, 18.918],
  ["M9", 99.160, 108.252],
  ["M9", 99.160, 113.585],
  ["M9", 99.160, 118.918],
  ["M9", 107.160, 8.252],
  ["M9", 107.160, 13.585],
  ["M9", 107.160, 18.918],
  ["M9", 107.160, 108.252],
  ["M9", 107.160, 113.585],
  ["M9", 107.160, 118.918],
  ["M9", 147.160, 58.252],
  ["M9", 147.160, 63.585],
  ["M9", 147.160, 68.918],
  ["M9", 155.160, 58.252],
  ["M9", 155.160, 63.585],
  ["M9", 155.160, 68.918],
  ["M9", 195.160, 8.252],
  ["M9", 195.160, 13.585],
  ["M9", 195.160, 18.918],
  ["M9", 195.160, 108.252],
  ["M9", 195.160, 113.585],
  ["M9", 195.160, 118.918],
]
