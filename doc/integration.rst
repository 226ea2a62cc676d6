Balaton-RLU integration notes
=============================

Balaton-RLU is one route lookup slice, hardened flat as ``rlu_slice`` in
ASAP7. The chip carries eight of them. Each slice sits between the parser and
the next-hop stage on its north edge, is one stop of the register ring on its
south edge, and carries the packet buffer's 320-bit bus from west to east
through two of that bus's pipeline stages.

These notes give what the chip must provide and respect around the block. The
port behaviour itself is specified in the Balaton-RLU interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - input
     - what the chip provides
   * - ``clk``
     - Core clock, 943 ps (1.06 GHz) in the functional mode, 10 ns in the
       shift mode. It is also the clock of the key, result and bus ports.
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

Every port lands on or leaves from a register next to its pins. The chip's
clock tree must deliver ``clk`` to the block with the same insertion as to
the parser, the next-hop stage and the packet buffer's neighbouring stages,
because the budgets above assume that.

The bus adds exactly two ``clk`` cycles between ``bus_in`` and ``bus_out``.
The packet buffer counts them as two of its own pipeline stages.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - north
     - Key port west of centre, result port east of centre, ``clk`` and
       ``rst_n``.
   * - west
     - ``bus_in``, in the lowest 24 um of the edge.
   * - east
     - ``bus_out``, in the lowest 24 um of the edge.
   * - south
     - Ring ports, scan ports, ``ring_clk`` and ``rst_ring_n``.

The exact pin positions and layers are in the LEF abstract.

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

The block uses M1 to M7 for signals and M8 and M9 for power only. Its grid
ends in wide M9 straps under the bumps, which are placed at a 50 um pitch
over the whole block, alternating VDD and VSS in a checkerboard on a grid
centred on the die. The chip supplies VDD at 0.7 V nominal and VSS through
these bumps. No chip-level signal can cross the block, since every routing
layer above it is in use.

The IR-drop limit is 3% of nominal at 1.25 times the virus power, or 2.4% at
the virus power. The block is signed off at 2.4% static drop measured from its
bumps, which is its whole share. A drop in any level above the bumps, in the
package or the chip's supply, adds to the block's, so the limit for the chip
as a whole must be shared out between the levels. The virus IR map at 1.25
times is part of the hand-off, and its SRAM power is an estimate.

Scan
----

The block has full scan in 8 chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``ring_clk``, so no chain crosses a clock. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz on both clocks with
``scan_en`` at 1, which also opens every clock gate. In the functional mode
``scan_en`` must be 0. The chain lengths are in the runs table.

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
     - Constraints of the functional and shift modes

The virus IR map at 1.25 times and the virus run's vectors are handed over
with them.

The runs table records which views the last full run has built and whether
that run was signed off. A view that it does not list has not been built yet.
