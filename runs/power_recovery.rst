Release 3.0: power and area recovery
====================================

Release 3.0 is the block laid out again from synthesis with release 2.1's
function in the RTL (the fold of ECO 2, commit 266e823) and the same outline,
pins, macro places and power grid as release 2.0. It spends the design's own
margin on power and area and none of the specification's: the uncertainties,
derates, port budgets and the hold repair margin of 10 ps are those of 2.0.
Figures of 2.0 come from runs ``respin`` and ``respin-record``. All power
figures are estimates, since the SRAMs have typical-only abstract views and
their power follows the 4 mW rule.

Where the cells' power went in release 2.0
------------------------------------------

Of the cells' 18.72 mW under the virus, the registers drew 7.07 mW, almost
all of it internal power at their clock pins, although 7,081 of the 7,966
registers are enable flops that hold their value in most cycles. Only 24
clock gates stood in front of them, one for each thread context, one for each
quarter of the reorder buffer and one each for the root table and the ring
command. Each enable flop also carried a feedback multiplexer, which synthesis
maps to an AO32x1 (0.117 um2): 8,685 of them, 1,013 um2 of the 6,608 um2 of
cells. The clock tree drew 3.58 mW, the repeaters 3.52 mW (mostly the bus
corridor) and the hold buffers 0.71 mW.

Register clock power by unit
----------------------------

The table gives release 2.0's registers by unit, with their power under each
workload (cells at TT, the netlist runs of run ``respin``), the clock gates
that stood in front of them, and the groups that release 3.0 gates. Each RTL
change of this release names its row.

.. list-table::
   :header-rows: 1
   :widths: 6 20 9 9 9 9 38

   * - row
     - unit
     - registers
     - gates in 2.0
     - virus mW
     - mixed mW
     - groups gated in 3.0 (registers behind new gates)
   * - G1
     - lookup pipeline and miss queue
     - 884
     - 0
     - 1.28
     - 1.31
     - K1, K2 and K3 stage data and the fill bypass word, one gate each on
       the stage's load; each of the 8 miss queue words on its push (860)
   * - G2
     - thread contexts
     - 2,441
     - 18
     - 1.30
     - 0.88
     - each context split into identity (key, tag, generation, way: on
       allocation), walk state (on allocation and each inner-node return) and
       result (when the walk ends); the completion registers on a done thread
   * - G3
     - sweeper
     - 571
     - 0
     - 0.74
     - 0.72
     - each of the 4 invalidation entries on its post, the visited set during
       a round, the clearing counter and the flush counter (492)
   * - G4
     - bank scheduler
     - 424
     - 0
     - 0.68
     - 0.60
     - each bank's row on an access and its thread and window on a thread
       read, the node write word on a ring write (256); the arbiters under G9
   * - G5
     - walker lanes
     - 344
     - 0
     - 0.61
     - 0.53
     - each lane's read stage on a bank read and its return stage on a node
       return (328)
   * - G6
     - reorder buffer
     - 1,249
     - 4
     - 0.48
     - 0.51
     - one gate for each of the 64 entries in place of the quarter gates
   * - G7
     - ring command and its FIFOs
     - 863
     - 1
     - 0.40
     - 0.33
     - each FIFO word on its push and each FIFO pointer on its push or pop
   * - G8
     - ring stop (ring_clk)
     - 86
     - 0
     - 0.03
     - 0.03
     - the 85 output data registers on a valid slot
   * - G9
     - round-robin arbiters (8 banks and the done arbiter)
     - 162
     - 0
     - (in G2, G4)
     - (in G2, G4)
     - each priority pointer on a used grant
   * - G10
     - root table
     - 448
     - 1
     - 0.02
     - 0.02
     - one gate for each of the 16 entries in place of the table gate
   * - G11
     - bus stages
     - 640
     - 0
     - 1.56
     - 1.56
     - none: the bus is free running and carries no valid in the interface

Every gate is a ``rlu_clock_gate`` whose test enable is ``scan_en``, so that
shift clocks every register. Where all registers of a group load under the
gate's enable, the registers became plain flops and the feedback multiplexers
went. Synthesis of the gated RTL gave 218 clock gates, 4,235 AO32x1 in place
of 8,685 and 28,050 cells in place of 37,870, with 7,966 registers as before.
