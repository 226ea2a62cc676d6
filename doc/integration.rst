Balaton-RLU integration notes
=============================

Balaton-RLU is one route lookup slice, hardened flat as ``rlu_slice`` in
ASAP7. The chip carries eight of them. Each slice sits between the parser and
the next-hop stage on its north edge, is one stop of the register ring on its
south edge, and carries the packet buffer's 320-bit bus from west to east
through two of that bus's pipeline stages.

These notes give what the chip must provide and respect around the block. The
port behaviour itself is specified in the Balaton-RLU interface. The layout
figures are those of run ``spares``, release 1.0's layout with spare cells
and scan chains ordered along the clock tree's leaves (commit ab8b0fb), and
every table names the run that it comes from. What release 2.0 changes is
given in its own section at the end, and its spare cells in `Spare cells`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - input
     - what the chip provides
   * - ``clk``
     - Core clock, 943 ps (1.06 GHz) in the functional mode, or 833 ps
       (1.2 GHz) in the faster grade, 10 ns in the shift mode. It is also the
       clock of the key, result and bus ports.
   * - ``ring_clk``
     - Ring clock, 4.0 ns (250 MHz) in the functional mode, 10 ns in the
       shift mode. No phase or frequency relation to ``clk`` is assumed, and
       no clock group between them is needed at the chip level.
   * - ``rst_n``
     - Core reset, active low. It may be asserted asynchronously and is
       synchronized inside the block, on its fall as well as on its rise.
   * - ``rst_ring_n``
     - Ring reset, active low, handled the same way on ``ring_clk``.

Each reset must be held low for at least two cycles of its own clock, and
both clocks must keep running while either reset is low and after it is
released. At power-up both resets are applied. Either reset may also be
applied alone in operation, with the outcome given in the Balaton-RLU
interface, section Resets of one domain. Hold both resets high during scan
shift.

The bus stages have no reset, so the bus keeps flowing through either reset.
From the second or third ``clk`` edge after ``rst_n`` falls until the reset
sequence ends, ``key_ready`` and ``res_valid`` are 0. Both fall just after a
clock edge, so the parser and the next-hop stage see them as ordinary
registered outputs. A result that was offered until then is withdrawn and is
not delivered, and the next-hop stage must accept that.

Clock insertion
~~~~~~~~~~~~~~~

The insertion is the mean arrival of the rising edge at the block's
registers, measured from its clock pin with the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 264.0 ps
     - 190.2 ps
     - 148.9 ps
   * - ``ring_clk``
     - 144.1 ps
     - 101.9 ps
     - 78.3 ps

The figures are the clock arrivals of the whole sign-off of run ``spares``,
and the functional and shift modes give the same. At SS the port registers
lie within 14.5 ps of the mean for ``clk`` and 4.4 ps for ``ring_clk``.

The port budgets below are counted from this mean arrival and not from the
clock pin. The chip's tree must therefore reach each slice's ``clk`` pin
earlier than the registers of the parser, the next-hop stage and the packet
buffer's neighbouring stages by the block's insertion, so that all of them
see the same edge. ``ring_clk`` must likewise reach each slice that much
earlier than the ring controller's registers, and all eight slices' pins at
the same time. A clock tree builder takes this as the pin's insertion delay,
and the Liberty models carry it as the clock tree path of each clock pin.
The block's insertion at SS is about 1.8 times that at FF, and the chip's
own tree need not scale alike, so a tree that is balanced at SS must be
checked again for hold at FF across the boundary.

Port timing budgets
-------------------

The functional mode constrains every port against its own clock with these
external delays, which are the neighbours' share of the period. The shift
mode constrains only the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - interface
     - ports
     - clock
     - input and output delay
   * - key
     - ``key_valid``, ``key_ready``, ``key_vrf``, ``key_addr``
     - ``clk``
     - 380 ps
   * - result
     - ``res_valid``, ``res_ready``, ``res_data``
     - ``clk``
     - 425 ps
   * - bus
     - ``bus_in``, ``bus_out``
     - ``clk``
     - 515 ps
   * - ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 1.6 ns

Every port lands on or leaves from a register next to its pins. The Liberty
models of the hand-off, one for each of SS, TT and FF, carry the block's own
side of every port path as measured on the routed layout, clock insertion
included, so the chip's timing with them checks the neighbours against the
budgets directly. The models leave out the exceptions of the clock crossings,
which end inside the block, and are the tighter for it.

The bus adds exactly two ``clk`` cycles between ``bus_in`` and ``bus_out``.
The packet buffer counts them as two of its own pipeline stages.

Pins
----

The table gives each interface's pins as the LEF abstract of run ``spares``
places them. Positions run along the edge from the die's south-west corner,
in x on the north and south edges and in y on the west and east edges, over a
die of 203.256 x 127.170 um. ``make pin-map`` writes the same table to
``build/flow/pin_map.rpt`` from the abstract and fails on any pin that
belongs to no interface or does not sit on one die edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 14 12

   * - interface
     - side
     - layers
     - from (um)
     - to (um)
     - pins
   * - key
     - north
     - M5, M7
     - 91.264
     - 93.728
     - 46
   * - result
     - north
     - M5, M7
     - 141.024
     - 142.104
     - 20
   * - bus in
     - west
     - M4, M6
     - 2.304
     - 24.888
     - 320
   * - bus out
     - east
     - M4, M6
     - 2.304
     - 24.888
     - 320
   * - ring in
     - south
     - M5, M7
     - 40.320
     - 68.896
     - 86
   * - ring out
     - south
     - M5, M7
     - 103.680
     - 108.320
     - 86
   * - clock ``clk``
     - north
     - M5
     - 101.616
     - 101.640
     - 1
   * - clock ``ring_clk``
     - south
     - M5
     - 101.616
     - 101.640
     - 1
   * - reset ``rst_n``
     - north
     - M5
     - 101.136
     - 101.160
     - 1
   * - reset ``rst_ring_n``
     - south
     - M5
     - 102.096
     - 102.120
     - 1
   * - scan
     - south
     - M5
     - 3.168
     - 200.088
     - 17

Both clocks enter at the centre of their edge. The scan pins of each chain
are listed under Scan.

Slices in a row
---------------

The bus chains the slices from west to east. ``bus_out`` of one slice feeds
``bus_in`` of the slice to its east, and each slice adds its two cycles. The
two edges do not hold bit *i* at the same height and layer (50 of the 320
bits match in run ``spares``), so abutted slices are not connected by
abutment and the chip routes the bus in a channel between them. With the
block's own share of 400 ps at each edge, the wire between two slices has
515 - 400 = 115 ps at SS, the difference in insertion between the two slices
included.

The ring runs the same way. ``ring_in`` lies west of the south edge's centre
and ``ring_out`` east of it, so ``ring_out`` of one slice meets ``ring_in`` of
its east neighbour over 135 to 169 um of wire, plus the channel between the
two slices, and the hops stay short. With the slices in one row, the leg from
the last slice back to the controller spans the row and is the longest wire
of the ring.

Ring controller
---------------

The ring controller must keep these rules for every slice. The slice does not
check them, and breaking one loses commands or returns stale results.

* Keep at most 8 commands outstanding per slice, counted from sending a
  command until its acknowledge arrives. Polls do not count.
* Poll a slice whose acknowledges are overdue. An acknowledge waits for an
  empty slot or for a command or poll addressed to that slice, so a full ring
  can hold it back.
* Send no ring word in the 5 ``ring_clk`` cycles after ``rst_ring_n`` rises,
  and discard responses from the fall of ``rst_ring_n`` on.
* After a ring reset, treat every command sent before it as lost and reload
  the tables. The slice flushes its cache, so no invalidation is needed, but
  write each VRF's nodes before its root entry, and once the root entry is
  written change its routes only by the update rule below. Nodes held for
  acknowledges lost in the reset may be reused once the first command sent
  after the reset is acknowledged.
* Build a new subtree in free nodes, switch the parent pointer with one node
  write, then post the invalidation of the prefix.
* Reuse the old nodes only after that invalidation's acknowledge has arrived.
* After changing a root entry, post an invalidation of its VRF (length 0),
  because cached keys do not read the root table.

Responses reach the controller with a hop count equal to the number of slices
between their source and the controller, held at 7. A ring of eight slices
therefore identifies every source. Each slice adds one ``ring_clk`` cycle to
the ring.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power only. Its supply
pins are the M9 straps, 3 um wide at a pitch of 8 um for each rail, which run
the full height of the die, and the ends of the 2 um M8 straps on the west and
east edges. The chip supplies VDD at 0.7 V nominal and VSS through bumps on
the M9 straps.

The block expects bumps at a 50 um pitch on a grid centred on the die, with
VDD at the centre and the rails alternating in a checkerboard. Over the die
that gives 15 sites:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - y / x (um)
     - 1.628
     - 51.628
     - 101.628
     - 151.628
     - 201.628
   * - 113.585
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.585
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.585
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each bump is a 16 um pad, fed into the M9 straps of its own rail under the
pad at three points on each strap, at the bump's height and 5.333 um above
and below it. A bump inside the die covers two such straps and one of the
west or east column covers one, since its pad reaches 6.4 um past the die
edge. That makes 36 feed points for each rail, and they are the power sources
of the sign-off configuration, which match the routed layout of run
``spares``. On a chip-wide checkerboard of the same pitch a slice sees this
pattern only if its centre sits on a VDD site. The centres of two slices
must therefore be a whole number of pitches apart in x and in y, and the two
numbers must add up to an even number.

By the 4 mW rule, with the cells at TT under the activity of a netlist run
and each SRAM at 4 mW per access a cycle at its measured access rate, the
slice draws this much (run ``spares``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - workload
     - power
     - current per rail at 0.70 V
   * - virus
     - 52.1 mW
     - 74.5 mA
   * - mixed stream
     - 44.3 mW
     - 63.2 mA

The IR-drop limit is 3% of nominal at 1.25 times the virus power, or 2.4% at
the virus power. The block is signed off at 2.4% static drop measured from its
bumps, which is its whole share. A drop in any level above the bumps, in the
package or the chip's supply, adds to the block's, so the limit for the chip
as a whole must be shared out between the levels. The whole sign-off of run
``spares`` measured 1.97% (13.8 mV) at the virus power. If the limit holds
from the chip's supply down, that leaves 0.43% (3.0 mV) for the levels above
the bumps. Release 4.1's sign-off reads 1.97% at 943 ps and 2.23% at 833 ps
(runs ``r41-record`` and ``r41-record-1200``), which leaves 0.43% and 0.17%
(1.2 mV) above the bumps for the 1.2 GHz part. These are the figures to budget
with. The project's map reads lower (1.22% at 1.25 times the 833 ps virus
power, run ``r41``, ``make ir-virus-1200``), because it counts each SRAM at the rule
alone, where the sign-off adds the rule to the macros' Liberty power. The virus
IR map at 1.25 times is part of the hand-off, and its SRAM power is an
estimate. The run record Static IR drop under the power virus gives the
workload, the power by region, both rails' maps with their worst spots, the
grid as built and the margin with the SRAM power doubled.

Blockages and keep-outs
-----------------------

The LEF abstract blocks every metal from M1 to M9, and the threshold implant
layers, over the whole die. The chip can therefore neither place cells nor
route over the block, its own power included, and no chip signal crosses it.
The chip reaches the signal pins from outside the die edge and the supply
only through the bumps.

The abstract has no halo beyond the die. The block's rows stop 2.16 um inside
the die edge, so chip cells may stand against it. The chip's own M8 and M9
straps must keep their spacing to the block's straps that end at the die edge
(M9 on the north and south edges, M8 on the west and east edges), or join
them on the same rail.

Scan
----

The block has full scan in 8 chains, stitched by location after placement and
reordered along the clock tree's leaves once the tree is built. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``ring_clk``, so no chain crosses a
clock. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at
100 MHz on both clocks with ``scan_en`` at 1, which also opens every clock
gate. In the functional mode ``scan_en`` must be 0. ``scan_en`` enters at
103.116 um on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 18 22 22

   * - chain
     - clock
     - flops
     - polarity
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 1,025
     - inverting
     - 3.180
     - 29.580
   * - 1
     - ``clk``
     - 1,026
     - true
     - 31.596
     - 57.996
   * - 2
     - ``clk``
     - 1,026
     - true
     - 60.012
     - 86.412
   * - 3
     - ``clk``
     - 1,026
     - true
     - 88.428
     - 114.828
   * - 4
     - ``clk``
     - 1,026
     - true
     - 116.844
     - 143.244
   * - 5
     - ``clk``
     - 1,026
     - true
     - 145.260
     - 171.660
   * - 6
     - ``clk``
     - 1,026
     - true
     - 173.676
     - 200.076
   * - 7
     - ``ring_clk``
     - 760
     - inverting
     - 100.620
     - 102.636

The lengths and polarities are those of the scan chain report of run
``r41``, and a shift simulation of its final netlist passed 200 bits through
every chain with no error. An inverting chain delivers at ``scan_out`` the
complement of the bits shifted in. The chains hold all 7,941 scan flops. The
73 spare flops are in no chain.

A pattern takes 1,026 shift cycles for the longest chains and one capture
cycle, so 1,027 cycles or 10.27 us at 100 MHz, with each unload overlapping
the next load. Chain 7 is shorter and needs 266 cycles of padding at the
tester.

In shift the timer passes no clock edge through a clock gate whose test
enable is at 1 with the kit's Liberty, so the block's shift constraints hold
each gate's test enable at 0 for timing while ``scan_en`` stays at 1 at the
scan flops. The chip's shift constraints must do the same, or every register
behind the 218 gates goes untimed in shift.

Hand-off views
--------------

``make handoff`` builds these views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - Layout with the macros and standard cells merged
   * - LEF abstract
     - Outline, pins and blockages for chip placement and routing
   * - Liberty
     - Timing model of the block, one per corner
   * - netlist
     - Final Verilog netlist with scan chains stitched
   * - SPEF
     - Extracted parasitics of the final netlist
   * - SDC
     - Constraints of the functional and shift modes, for each grade
       (``rlu_slice.*.sdc`` at 943 ps, ``rlu_slice_1200.*.sdc`` at 833 ps)

The virus IR map at 1.25 times and the virus run's vectors are handed over
with them, the vectors for each grade (``rlu_slice.virus.saif`` at 943 ps and
``rlu_slice_1200.virus.saif`` at 833 ps). The SRAM macros have no layout in the kit and are empty cells in
the GDS.

The runs table records which views the last full run has built and whether
that run was signed off. A view that it does not list has not been built yet.

Checks at the chip level
------------------------

The block's sign-off covers the block alone. These must be checked again
with the slices in place:

* Timing across every slice boundary at SS, TT and FF with the Liberty
  models, and once with the final netlist and SPEF of the hand-off in place
  of the models, to confirm them.
* The chip's insertion of ``clk`` and ``ring_clk`` at each slice against the
  block's own (see `Clock insertion`_), at every corner, with hold at FF.
* The ring at 4 ns, every hop and the return to the controller. The ring
  budgets of 1.6 ns on each side do not by themselves close a hop between two
  slices, because each side may use up to 2.372 ns inside its block.
* The bus hop between slices, wire and difference in insertion together.
* Static IR drop from the supply through the package, the bumps and the pads
  down to the block's bumps, within the chip's share of the limit.
* Antenna on every chip net that ends at a block pin. The abstract carries
  no antenna gate area, so this needs the merged layout or the block's gate
  areas.
* DRC at the block boundary on the merged layout, around the pins and the
  power straps that reach the die edge.
* Scan shift through all eight chains of every slice from the chip's test
  ports.

Spare cells
-----------

For a later fix in metal alone, the block of release 2.0 holds 58 spare
groups, sized so that a compare of 17 inputs, as in ECO 1, fits on two
neighbouring groups (specification, Spare cells). The spare cell report of
the layout (``build/flow/spare_cells.rpt``) lists their positions. Each group
holds these cells, the gates in SLVT:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cell
     - use
   * - ``TIELOx1`` (RVT)
     - ties every input of the group low
   * - two ``NAND4xp75``, two ``NOR4xp75``, ``NAND3x1``, ``NOR3x1``
     - wide logic
   * - ``AOI22x1``, ``OAI22x1``
     - joins of two terms with an enable
   * - ``AO22x1``
     - two-input mux with an inverter on its select, since the kit has no
       mux cell
   * - two ``INVx2``, ``BUFx4``
     - polarity and a repeater
   * - ``SDFHx1`` (RVT) on ``clk``
     - spare flop, in every group
   * - ``SDFHx1`` (RVT) on ``ring_clk``
     - spare flop, in the groups with a ``ring_clk`` register within 30 um

44 groups start from a grid of 10 by 5 over the core, and 14 more stand
between grid points where the placed logic is dense (8 in the thread band, 6
in the north band over the lookup and completion logic). Each moves off the
macros, their halos and the bus stage fences, and is dropped where it would
stand within 8 um of another group. Every row of run ``respin`` lies within
19.1 um of a group. A flop's clock pin hangs on the nearest leaf of its
clock's tree, added after the tree was balanced, and its data, scan input and
scan enable are tied low. Outputs are open, and the gates and ties are kept
from sizing and repair, so the group is intact for an ECO. In run ``respin``
the groups hold 820 cells. Releases 1.0 and 1.1 had 64 groups of 464 RVT
cells (NAND2xp5, NOR2xp33, INVx1, BUFx2, AO22x1 and the flops), which could
not close ECO 1's compare in metal.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with ECO 1: a leaf that holds a reserved
result code is answered but no longer filled into the cache (interface,
Result codes). For the chip nothing changes at the pins. The LEF abstract of
1.1 equals 1.0's byte for byte, which the sign-off's rebuilt check holds, so
the pin map, blockages, bump sites and power feeds above stand as they are.

The ECO added six cells beside the completion register and used one spare
inverter (run ``eco1``, ``runs/eco1.rst``), so a respin of a chip with 1.0
would need the base layers too. The 1.1 timing models are committed under
``handoff/release_1_1/``. Against 1.0's (``make eco1-model-diff``) their
largest change is 0.63 ps, on the clock-to-output arcs of ``res_data[14]``
at SS (0.38 ps at TT, 0.26 ps at FF), where a neighbour net was rerouted. The
minimum period at TT moved by 0.28 ps, and the cell area by +0.685 um2. No
other arc moved by more than 0.11 ps, so a chip timed with 1.0's models needs
no new budget.

The power by the 4 mW rule of 1.1 (``make eco1-power-rule``, run
``eco1-power`` on the build of run ``release-1.1``) is 52.14 mW under the
virus and 44.26 mW under the mixed stream, 74.5 and 63.2 mA a rail, as in
release 1.0 to within 0.01 mW in every region. The ECO's netlist saw the same
virus and mixed windows, cycle for cycle, as release 1.0's RTL runs. The
sign-off's own power of run ``eco1-record`` is 99.640 mW against 99.638 mW in
release 1.0, and its drop at virus power 1.97% on both, so the chip's power
budget and IR share stand.

Release 2.0
-----------

Release 2.0 is a full-layer respin with release 1.1's function in the RTL: a
leaf that holds a reserved result code is answered but not filled. For the
chip nothing changes at the pins. The pins are placed from release 1.0's LEF
abstract, and the abstract of 2.0 equals 1.0's byte for byte, which the
sign-off's rebuilt check holds (runs ``respin-record`` and ``release-2.0``).
The outline, macro places, power grid and bump sites are release 1.0's, so the
pin map, blockages and power feeds above stand. The scan chains keep their
ports and lengths (1,024 or 1,025 flops on ``clk``, 760 on ``ring_clk``).

Every cell was placed and routed again, so the timing models are new and a
chip must be timed with them. The models of run ``respin`` match flat timing
in every port group of both modes within the tolerance (32 rows, worst 6.0 ps,
``make check-views``). Against release 1.0's and 1.1's models
(``make model-diff``) the cell area grew by 10.5 um2 and single output arcs
moved by up to 188 ps at SS, both ways: ``ring_out_data[82]``'s
clock-to-output fell from 487 to 299 ps at the smallest load and
``ring_out_data[84]``'s rose from 404 to 563 ps, since the ring output
registers were placed anew. Every port still meets its budget in sign-off.
The mean clock insertion of ``clk`` is 265.1, 187.4 and 144.6 ps at SS, TT and
FF (264.0, 190.2 and 148.9 in release 1.0, ``make check-clock-skew``).

By the 4 mW rule the slice draws 51.80 mW (74.0 mA a rail at 0.70 V) under the
virus and 44.01 mW (62.9 mA) under the mixed stream (run ``respin``,
``make power-rule``), against 52.14 and 44.26 mW in release 1.1. Sign-off's
own power is 99.28 mW and its drop at the virus power 1.99% on VDD and 1.46%
on VSS (run ``respin-record``), against 1.97% and 1.47%, so the chip's power
budget and IR share stand. The spare groups are those of `Spare cells`_.

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with one change made in metal on
its spare cells (ECO 2): a key to 0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4 is
answered as before but never filled into the route cache (interface,
Destinations that are not cached). No cell was added, removed, moved or
resized, and the wiring changed only on M1 to M7 and V1 to V6, which the
sign-off's frozen check holds (run ``eco2-record``).

For the chip nothing changes at the pins. The LEF abstract of 2.1 equals
2.0's byte for byte, and the pins, blockages, power feeds, scan chains and
clock insertion are 2.0's. The timing models of 2.1 are under
``handoff/release_2_1/``. Against 2.0's (``make eco2-model-diff``) the cell
area is the same, and 84 of 3,594 tables at SS moved, by 1.19 ps at most
(``res_data[0]``'s clock-to-output), since the router moved 18 short nets
beside the ECO's own. A chip timed with 2.0's models keeps every budget.
The hand-off SDC files of 2.1 hold 2.0's values, but their port budgets of
``clk`` refer to another register, the one nearest the mean clock arrival on
the ECO's parasitics (run ``release-2.1``).

Keys to the three ranges always walk, so a stream of them (an address scan, a
multicast burst) is carried at the all-miss rate of their depth in the trie,
0.907 keys a cycle at four levels, and no longer evicts the unicast routes
from the cache. The mixed stream, with its repeated keys outside the ranges,
is carried at 1.0 keys a cycle as before. A chip whose keys to these
destinations repeat often sees more walks than with 2.0, and so more node
bank reads.

By the 4 mW rule the slice draws 51.82 mW under the virus and 44.18 mW under
the mixed stream (run ``eco2``, ``make eco2-power``), against 51.80 and 44.01 mW
in 2.0. These runs use release 2.0's bench and SRAM access rates: the virus
case is the same in both releases, 2.0's mixed case holds 141 repeats to the
ranges that walk under 2.1, and 2.0's access rates count the fills that 2.1
leaves out, so the figures are slightly high. Sign-off's own power is
99.29 mW and its drop at the virus power 1.99% on VDD and 1.46% on VSS (run
``eco2-record``), as in 2.0.

Release 3.0
-----------

Release 3.0 is a full-layer respin with release 2.1's function in the RTL,
218 clock gates in place of 24, and the same outline, pins, pin order, macro
places, power grid and bump feeds as release 2.0. Its LEF abstract equals
2.0's byte for byte, so the chip's floorplan, blockages and power feeds
stand. The scan chains keep their ports and lengths.

Every cell was placed again, so the timing models under ``handoff/`` are new
and a chip must be timed with them. The mean clock insertion of ``clk`` is
264.8, 187.1 and 144.3 ps at SS, TT and FF (run ``respin4``,
``make check-clock-skew``). The macros are clocked about 30 ps ahead of that
mean, and the first bus stage, which samples ``bus_in``, 27.1 ps ahead at SS
and 12.5 ps at FF (its earliest register 31.8 ps), inside the sign-off's
window of 47.15 ps for registers on port paths. ``bus_in``'s budgets are
unchanged, but at the chip the packet buffer's launch meets a stage that is
clocked earlier than the mean, so hold into ``bus_in`` at FF should be checked
with the 3.0 models; the block's own hold into it is met by a delay cell at
each pin. The ring outputs now leave from registers beside their pins, within
18.7 ps of each other in the SS model (299 to 563 ps in 2.0). The
models match flat timing within 6 ps on every ``clk`` row; on ``ring_clk``
five rows differ by up to 21.9 ps, all with over 44 ps of slack, which stands
as an open item (``signoff/pending``).

By the 4 mW rule the slice draws 48.59 mW under the virus and
40.90 mW under the mixed stream (run ``respin4``, ``make
power-rule``), against 51.80 and 44.01 mW in release 2.0. The cells draw
16.18 and 14.70 mW of it (18.72 and 17.28 mW in 2.0), and
the cache ways less, since the keys to uncached destinations no longer fill.
Sign-off's own power is 96.04 mW (99.29 mW in 2.0) and its drop at the virus
power 1.95% on VDD and 1.41% on VSS (run ``respin4-record``).

Release 3.1
-----------

Release 3.1 is release 3.0's RTL laid out again with hold judged on extracted
wires after routing. The outline, pins, pin order, macro places, power grid and
scan chains are 3.0's, and the LEF abstract is release 2.0's byte for byte, so
the chip's floorplan, blockages and power feeds stand.

The timing models under ``handoff/`` are new and must replace 3.0's:

- The functional models keep their names (``rlu_slice_SS.lib``, ``_TT``,
  ``_FF``). Scan shift now has models of its own (``rlu_slice_shift_SS.lib``
  and its kin). In shift the scan flops' SI checks take the arcs with SE at 1,
  and the functional models read ``scan_in[2]``'s setup up to 11.7 ps
  pessimistic there. Time each mode with its models.
- ``bus_in`` lost the 434 delay cells that stood behind its port cells, so its
  setup constraints fall and its hold constraints rise. In the block's own
  constraints (minimum input delay 0 from the mean clock arrival) the worst
  ``bus_in`` hold slack at FF is 22.6 ps in flat timing, against 42.0 ps in
  3.0 on its own SPEF, and its setup slack at SS 102.7 ps, against 86.3 ps (runs ``respin5``
  and ``respin4``, ``make check-views``). At the chip, hold into ``bus_in`` at FF must be
  checked with the 3.1 models.
- The hand-off SPEF is now extracted as the sign-off extracts (OpenROAD with
  the kit's rules and via resistances). The router's own extraction, which
  3.0's SPEF and models came from, read about 9% more wire capacitance.
- The models match flat timing within 2.5 ps on every row of both clocks and
  both modes (run ``respin5``, ``make check-views``).

The mean insertion of ``clk`` is 265.3, 187.6 and 144.8 ps at SS, TT and FF
(run ``respin5``, ``make check-clock-skew``), within 0.5 ps of 3.0's. The first
bus stage is clocked 26.1 ps ahead of that mean at SS and 11.7 ps at FF, its
earliest register 30.5 ps, inside the sign-off's window of 47.15 ps. The ring
outputs leave within 20.6 ps of each other in the SS model.

By the 4 mW rule the slice draws 48.50 mW under the virus (3.0: 48.59 mW). The
mixed stream now hits half the time at the lookup stage, so it reads less than
3.0's: 37.91 mW, with the cells at 13.58 mW (run ``respin5``, ``make
power-rule``). Sign-off's own power is 95.94 mW and its drop at the virus power
1.95% on VDD and 1.41% on VSS (run ``respin5-record``).

Release 4.0
-----------

Release 4.0 is the same block in a second speed grade. One GDS, LEF abstract,
netlist, SPEF and set of timing models serves a 1.06 GHz part and a 1.2 GHz
part, and the layout is signed off at both periods. The outline, pins, pin
order, macro places, power grid and bumps are release 3.1's, and the LEF
abstract is release 2.0's byte for byte, so the chip's floorplan, blockages and
power feeds stand. Function and cycle counts are unchanged in both grades.

The 1.2 GHz grade runs ``clk`` at 833 ps at SS, 0.63 V, 100 C with the same
uncertainties and OCV. The neighbours north of the block keep their share of
the period, the bus keeps its external delay, and the ring and scan shift are
unchanged:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - interface
     - external delay at 943 ps
     - external delay at 833 ps
     - left inside the block at 833 ps
   * - key (``key_*``)
     - 380 ps
     - 336 ps
     - 469 ps
   * - result (``res_*``)
     - 425 ps
     - 376 ps
     - 429 ps
   * - bus (``bus_in``, ``bus_out``)
     - 515 ps
     - 515 ps
     - 290 ps at each end
   * - ring (``ring_clk``, 4.0 ns)
     - 1.6 ns
     - 1.6 ns
     - 2,372 ps

At 1.2 GHz the packet buffer must deliver ``bus_in`` within 515 ps of the
``clk`` edge at the block's registers and capture ``bus_out`` with 515 ps of
its own, as at 1.06 GHz. Only 290 ps of each period remain inside the block,
so the bus wire outside may not take more of the period than it does in the
1.06 GHz part. The crossing bounds of the grade's constraints are 833 ps.

Time each grade with its own SDC (``rlu_slice_1200.func.sdc`` and
``rlu_slice_1200.shift.sdc`` for the faster part) and the common timing
models. The models carry the block's side of each port path and do not depend
on the period (the minimum period of ``clk`` in the SS model is 811.5 ps). They
match flat timing within 3.2 ps on every one of the 894 ports in both modes
under the 943 ps constraints (run ``grade2``, ``make check-views``); the
comparison was not run under the 833 ps constraints. The models are new and
must replace 3.1's.

The layout now closes at 833 ps, which took SLVT cells on the critical cones
(13.5% of instances, against 7.2%) and larger cells. The mean insertion of
``clk`` rose to 297.2, 208.5 and 158.2 ps at SS, TT and FF (3.1: 265.3, 187.6
and 144.8 ps), with the skew over all sinks at 67.3 ps at SS (run ``grade2``,
``make check-clock-skew``). A chip tree balanced to 3.1's insertion must be
balanced again.

By the 4 mW rule the slice draws 48.48 mW under the virus at 943 ps and
54.69 mW at 833 ps, with the same energy per SRAM access (run ``grade2``,
``make power-classes`` and ``make power-classes-1200``). Sign-off's own power
is 95.91 and 108.21 mW, and its drop at the virus power 1.95% and 2.21% on
VDD (runs ``grade2-record`` and ``release-4.0``). The worst spot of the
1.2 GHz drop map is a macro clock buffer between cache ways 0 and 1, at
1.34% of 0.70 V at 1.25 times the virus power on the project's map. The first
bus stage's registers stand 35.5 ps ahead of the mean clock arrival at SS,
6.2 ps inside the sign-off's window of 5% of 833 ps for registers on port
paths.


Release 4.1
-----------

Release 4.1 mends one fault at the ports and two sign-off loads, and is laid
out again at both grades. The outline, pins, pin order, macro places, power
grid and bumps are release 4.0's, and the LEF abstract is release 2.0's byte
for byte, so the chip's floorplan, blockages and power feeds stand.

- An invalidation's acknowledge and the end of a ring reset's flush now wait
  until every older result has been delivered at the result port, as the
  interface states. In release 4.0 one older result waiting at the port with
  ``res_ready`` at 0 was counted as delivered. A controller that waits for
  the acknowledge before it reuses old nodes needs no change. Its overdue
  bound for an acknowledge must allow for the time that ``res_ready`` is
  held at 0.
- The shift SDC of each grade holds the clock gates' test enables at 0 for
  timing (see Scan). The hand-off SDCs carry it, and the shift models are
  written under it.
- The scan chains hold seven more flops (the table under Scan), and their
  polarities follow the new lengths.

Every cell was placed and routed again, so the timing models are new and must
replace 4.0's. They match flat timing within 2.2 ps on every one of the 894
ports in both modes under the 943 ps constraints (run ``r41``, ``make
check-views``); the comparison was not run under the 833 ps constraints. The
mean insertion of ``clk`` is 279.2, 195.7 and 149.3 ps at SS, TT and FF, with
the skew over all sinks at 75.6 ps at SS (run ``r41``, ``make
check-clock-skew``). A chip tree balanced to 4.0's insertion must be balanced
again. The first bus stage's earliest register stands 37.4 ps ahead of the
mean clock arrival at SS, 4.3 ps inside the sign-off's window at 833 ps (run
``r41-record-1200``).

The virus now fills a cache way on every miss, so it draws more at the cache
ways. By the 4 mW rule the slice draws 49.26 mW under the virus at 943 ps and
55.54 mW at 833 ps, and 37.95 and 42.93 mW under the mixed stream (run
``r41``, ``make power-classes`` and ``make power-classes-1200``). Sign-off's
own power is 96.73 and 109.11 mW, and its drop at the virus power 1.97% and
2.23% on VDD, worst at cache way 2 (runs ``r41-record`` and
``r41-record-1200``). The worst spot of the 1.2 GHz drop map at 1.25 times the
virus power is the clock buffer ``clkbuf_leaf_119_clk`` at (106.8, 116.4) um,
between cache ways 1 and 2, at 1.22% of 0.70 V on the project's map.
