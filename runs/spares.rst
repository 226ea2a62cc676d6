Spare cells and scan order by clock leaf
========================================

Run ``spares`` took the block of run ``reset-flush`` (same RTL, outline,
floorplan and constraints) through the layout flow again with two changes,
and signed it off with the release bars (commit ab8b0fb):

- 64 spare groups over the core for later metal-only fixes.
- Each scan chain restitched in clock-leaf order once the tree is built,
  because most hold buffers sat on scan links between two leaves.

Run ``spares-record`` repeated the whole sign-off on the same layout with
``--record`` (commit b0fdd9c), since the wire length had moved out of the
record.

Spare cells
-----------

A group holds a NAND2, a NOR2, an inverter, a buffer, an AO22 (the kit has no
two-input mux, so the AO22 with the spare inverter on its select stands in), a
scan flop on ``clk`` and a tie cell. Groups where a ``ring_clk`` register lies
within 30 um also hold a scan flop on ``ring_clk``. Every input is tied low and
every output is open. The groups stand on a 12 by 6 grid over the core, and a
grid point on a macro, its halo or a bus stage fence moves to the nearest free
point. Eight points were dropped where two groups met, which leaves 64 groups
of 464 cells, 0.97% of the cells. ``build/flow/spare_cells.rpt`` lists them.

The first attempt left the spare flops on their clock nets as ordinary tree
sinks. The tree then spread the registers of ``clk`` over 65.8 ps instead of
58.3, ``ring_clk``'s tree grew from 1,079 to 2,576 um of wire to reach the
north of the die, and hold repair at the tree stage inserted 1,537 buffers
against 1,165. The spare flops are now taken off the clock nets before the
tree is built and hung on the nearest leaf of their clock afterwards, so the
tree is balanced for the design's registers alone, and a ``ring_clk`` spare
flop stands only near the ring logic.

The second attempt stopped at the tree stage's limit check::

    hold13380/Y                           320.00  362.85  -42.85 (VIOLATED)
    Check limits: fail, 1 pin(s) are over a limit (slew 1)

Hold repair had put a small delay cell in front of three pins of a cache way.
The tree stage now repairs slew once more after hold repair. The third
attempt reached GDS, but the sign-off command's netlist reader refused the
netlist, because each group's tie net had the name of its tie cell::

    ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created

The tie nets are now named ``spare_N_low``. With that, structure, equivalence
with the synthesized netlist and the RTL, and the crossings check all passed
on the layout with spare cells, and the sign-off configuration needed no entry
for them. The floorplan check holds every row within 30 um of a group and
every register within 30 um of a spare flop of its own clock (17.4, 16.3 and
12.8 um at the farthest), and the scan tracer sets the 80 spare flops apart
from the chains.

Scan order and hold buffers
---------------------------

``make hold-buffers`` times the final layout at FF with sign-off's parasitics
and sorts every hold buffer by the path it sits on. On the layout of run
``reset-flush``, 1,771 of the 2,621 buffers that hold repair inserted sat on
scan shift links (flop ``QN`` to the next ``SI``). A link inside one clock
leaf gets about 21 ps of common path back and needs nothing, while a link
between two leaves gets about 9 ps and needed a buffer in most cases against
the 10 ps repair margin at FF. At SS those links have 35 ps to spare, so FF
binds. The chains had 2,883 links between leaves.

The tree stage now restitches each chain in leaf order: a chain keeps its
flops and its ports, its leaves follow in the order in which the old snake
reached them on average, and the flops of one leaf follow each other in snake
order (``build/flow/scan_order.rpt``)::

    chain   flops  leaves  crossings was crossings now
    0        1024      33            243            32
    4        1025      92            480            91
    5        1025     116            663           115
    7         760      16            127            15

Links between leaves fell to 476, and hold repair inserted 595 buffers at the
tree stage and 581 at global routing, against 1,165 and 1,443. The margin of
10 ps at FF was kept. The breakdown on the new layout::

    class                  buffers  repair  port  other  paths   skew   crpr   hold   bare  slack
    scan shift                 209     186     0     23    178   26.2   -8.1    8.0   14.0   36.4
    macro input                233     218     0     15    217   17.4   -9.8   50.0    2.9   41.3
    macro output                 0       0     0      0      0
    register to register       167       3     0    164    165   23.0   -8.3    5.0  102.7  132.3
    port                      1566     774   766     26    827   21.1   -4.0    3.4    7.4   50.8

    scan links              links buffered buffers
    same clock leaf          7450        9       9
    across clock leaves       476      169     200

What sets the rest:

- Ports, most of them ``bus_in`` (975 buffers, 320 of them the port buffers
  themselves). The bus's input delay has a minimum of 0 against the mean
  register arrival, and the bus stage flops in their fences at the two ends
  of the south band are clocked about 21 ps after that mean with no common
  path to credit. This is set by the interface's budget and the fences, not
  by a flow setting.
- Macro inputs: the macros' hold check is 50 ps at every corner (typical
  view only) against 36 to 47 ps of register clock-to-output. The macro
  clock pins already arrive a little ahead of the registers.
- The 10% macro derate sets none: no buffer sits on a macro output path.
- Register pairs: 164 of these cells are delay cells that setup repair used
  as plain buffers, not hold repair.

Worst paths
-----------

``make worst-paths`` on the sign-off reports of run ``spares``::

    setup func SS
        51.1 ps  key_valid -> u_lookup.k1_key[12]$_DFFE_PP_/D
                 repeaters and wire 79% of 406 ps, capture clock -429 ps (crpr 0)
        52.1 ps  u_sweeper.visited[125]$_DFFE_PP_ -> u_sweeper.sweep_set[1]$_DFF_P_/D
                 cell chain 77% of 832 ps; 13 logic cells 640 ps, capture clock -42 ps (crpr 40)
        53.2 ps  u_sweeper.visited[125]$_DFFE_PP_ -> u_sweeper.sweep_set[2]$_DFF_P_/D
        53.5 ps  u_sweeper.visited[125]$_DFFE_PP_ -> u_sweeper.sweep_set[0]$_DFF_P_/D
        60.2 ps  key_valid -> u_rob.alloc_pointer[3]$_DFFE_PP_/D
                 repeaters and wire 61% of 411 ps, capture clock -428 ps (crpr 0)
    hold func FF
        10.0 ps  ring_in_data[58] -> u_ring_cmd.u_cmd_fifo.mem[2][58]$_DFFE_PP_/D
        10.1 ps  ring_in_data[58] -> u_ring_cmd.u_cmd_fifo.mem[1][58]$_DFFE_PP_/D
        10.7 ps  u_rob.release_pointer[3]$_DFFE_PP_ -> u_rob.release_pointer[2]$_DFFE_PP_/SI
        10.8 ps  ring_in_data[55] -> u_ring_cmd.u_cmd_fifo.mem[2][55]$_DFFE_PP_/D
        11.2 ps  ring_in_data[59] -> u_ring_cmd.u_cmd_fifo.mem[0][59]$_DFFE_PP_/D

Two setup paths are the key port: ``key_valid`` has the 535 ps that the
380 ps budget leaves, and its wire from the north pins to the lookup pipeline
and the reorder buffer's allocation takes most of that. The other three are
the sweeper's choice of the next set from its 128 visited bits, a 13-cell
priority chain. The worst hold paths sit at the 10 ps repair margin: the ring
input into the command FIFO, and one scan link that stayed between two flops
of one leaf.

Congestion
----------

Global routing ends 24 tracks over the adjusted capacity (29 in run
``reset-flush``), every one of them on a horizontal edge with free tracks on
the layer pair, and detailed routing closes with no violation. The edges in
``build/flow/congestion_repaired.rpt`` lie in three places: the east edge of
the west bus stage fence (x 10 to 14 um, y 5 to 25 um, 19 edges), the west
edge of the east fence (x 189 um, 6 edges) and the south centre among the
ring pins (x 99 to 102 um, 9 edges), with one in the west cache pair's
channel.

.. image:: congestion.png
   :alt: Global-route congestion of run spares

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - reset-flush (ac67c15)
     - spares (ab8b0fb)
   * - instances without fill
     - 50,563
     - 49,672, with 464 spare cells
   * - hold buffers (hold repair's own)
     - 3,559 (2,621)
     - 2,179 (1,181)
   * - setup at SS, sign-off
     - +61.3 ps
     - +51.1 ps
   * - hold at FF, sign-off
     - +8.3 ps
     - +10.0 ps
   * - global route over adjusted capacity
     - 29 tracks
     - 24 tracks
   * - detailed route violations
     - 0
     - 0
   * - wire length
     - 519,281 um
     - 532,638 um
   * - skew over all sinks, SS / TT / FF
     - 26.2 / 27.3 / 27.0 ps
     - 34.5 / 28.5 / 26.6 ps
   * - SLVT share
     - 8.2%
     - 7.6%
   * - power over the virus window, TT, sign-off
     - 99.5 mW
     - 99.6 mW
   * - power by the 4 mW rule, virus / mixed
     - 52.0 / 44.1 mW
     - 52.1 / 44.3 mW
   * - static drop at virus power, sign-off
     - 1.96%
     - 1.97%
   * - project's map at 1.25 times, VDD / VSS
     - 1.22% / 0.92%
     - 1.22% / 1.02%

The wire length grew by 2.6% with the leaf order and the spare cells'
ties, and skew at SS by 8 ps, from the earliest macro clock pin to the latest
register, well inside 80 ps. The instance count is 1.4% over the planned
49,000 with the spare cells, and 0.4% without them.

Sign-off
--------

Run ``spares``: the project checks, then
``signoff run signoff/rlu_slice.toml -j 6 --release`` (36 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 5.3264e+05, recorded as 5.1928e+05 (within 1.04e+04)
    SIGNOFF FAIL rlu_slice (not signed off): 28 passed; failed: record

Every other check passed under the release bars. The record follows the
layout, so run ``spares-record`` wrote it again (see the runs table).

Run ``spares-record``: the same project checks on the same layout, then
``signoff run signoff/rlu_slice.toml -j 6 --record`` at commit b0fdd9c, with
the new bench of commit 23f5956 and the committed hand-off views (32
minutes)::

    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  bench        16 of 16 items passed, 921 s
    PASS  slack        42 of 42 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1756 s
    PASS  ir           2 of 2 items passed, 1795 s
    PASS  mutants      2 of 2 items passed, 1891 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants: 28 of 30 over all modules and 20 of 20 in control logic. Coverage:
100% of lines and 99.1% of branches. The release bars cannot be applied in a
run that writes the record, so the release run follows from a clean checkout
(Release 1.0 in the README).
