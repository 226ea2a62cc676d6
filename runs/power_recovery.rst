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

Results
-------

Release 3.0's layout is that of commit c60033d (run ``respin4``), signed off
whole by run ``respin4-record``: SIGNOFF PASS, 30 checks. Three items stand
open in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 36 16 18 18 12

   * - figure
     - release 2.0
     - bound of 3.0
     - release 3.0
     - run
   * - cells' power under the virus
     - 18.72 mW
     - 17.20 mW
     - 16.18 mW (-13.6%)
     - respin4-record
   * - cells' power under the mixed stream
     - 17.28 mW
     - 15.55 mW
     - 14.70 mW (-14.9%)
     - respin4
   * - sign-off power
     - 99.29 mW
     - 97.76 mW
     - 96.04 mW
     - respin4-record
   * - delay cells in all / on ``bus_in``
     - 2,083 / 939
     - 1,000 / 320
     - 1,110 / 754, both **open**
     - respin4
   * - cell area with the spares
     - 6,608.4 um2
     - 6,410 um2
     - 5,797.3 um2 (-12.3%)
     - respin4-record
   * - setup at SS
     - +54.1 ps
     - +20 ps
     - +64.6 ps
     - respin4-record
   * - ``ring_out_data`` clock-to-output in the SS model
     - 299 to 563 ps
     - spread 100 ps
     - 262.4 to 281.1 ps (18.7)
     - respin4

The sign-off power bound is 2.0's macro figure (80.56 mW) plus the cells'
bound. The cache ways' configured power fell from 4.46 to 4.297 mW each,
since 2.1's rule drops the fills of uncached destinations (0.181 writes a
cycle under the virus in place of 0.223), so the macros now read 79.86 mW.
Every locked limit holds as in 2.0: hold +9.8 ps at FF, the drop 1.95% on VDD
and 1.41% on VSS at the virus power (the project's 1.25x map 1.27% and
1.13%), the skew over all sinks 64.5 ps at SS, 7.3% SLVT, the port budgets
and the die.

By class, cells at TT (``make power-classes``; 2.0 from run ``respin``). The
clock tree class holds the clock gates in both releases (24 and 218):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11

   * - class
     - virus 2.0
     - virus 3.0
     - mixed 2.0
     - mixed 3.0
   * - clock tree and gates
     - 3.58
     - 3.84
     - 3.40
     - 3.54
   * - registers
     - 7.07
     - 5.16
     - 6.49
     - 4.48
   * - hold buffers
     - 0.71
     - 0.28
     - 0.68
     - 0.28
   * - repeaters
     - 3.52
     - 3.33
     - 3.14
     - 3.03
   * - logic
     - 3.76
     - 3.47
     - 3.48
     - 3.28
   * - spares
     - 0.09
     - 0.09
     - 0.09
     - 0.09
   * - cells
     - 18.72
     - 16.18
     - 17.28
     - 14.70
   * - SRAM macros (4 mW rule)
     - 33.08
     - 32.41
     - 26.72
     - 26.19
   * - total
     - 51.80
     - 48.59
     - 44.01
     - 40.90

The registers' clock pins give most of the saving (1.91 mW under the virus,
2.01 mW mixed), then the hold buffers (0.43 and 0.40 mW). The 218 gates draw
about 0.6 mW of their own, so the clock tree class rose a little. The repeaters changed little: the bus corridor's 320 bits cross the
die every cycle in both workloads.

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

The gated RTL passes the locked bench unchanged (16 of 16 items), with 100%
of lines and branches covered, and the synthesized netlist is proven equal to
it (``make equiv``). The mutants are in ``runs/mutants.rst``.

Hold buffers
------------

Release 2.0's hold report counted 2,083 delay cells, 939 of them on
``bus_in`` with 33.5 ps of hold slack left on average. Reading the reports
and the stage logs of release 2.0 gave four causes:

- 987 of the 2,083 were no hold repair at all: 765 port buffers and 222
  repeaters that sizing had turned into HB1xp67, the kit's smallest buffer,
  for area. Delay cells are now kept for hold repair alone, and
  ``make hold-buffers`` still counts every delay cell.
- Each delay cell adds 25 to 37 ps at FF, so a path short by 2 ps took a
  whole cell. Repair ran twice, on placement estimates at the tree and on
  global routes, and a ``bus_in`` path that the second estimate read a few
  picoseconds under the 10 ps margin got one more cell. The global-routed
  estimate of such a path (38.0 ps) and sign-off's extraction (33.9 ps) agree
  to 4 ps, so the slack left is quantization, not a corner, extraction or
  margin that repair judged differently from sign-off.
- The bus input stage was clocked 21 ps after the mean, and the minimum
  input delay of 0 counts from the reference register near the mean, so
  every bit needed that much delay plus hold, uncertainty and the OCV of the
  unshared clock path.
- The scan chains ran leaf by leaf in snake order, and a link between two
  leaves of different branches gets little of the common path back: 0.45
  cells a crossing.

The fixes: data inputs with a minimum input delay of 0 take a delay cell as
their port buffer (HB4 on ``bus_in`` and the key, HB3 on ``res_ready``, HB4 on
the ring and scan inputs), kept from sizing; the bus input stage gets its own
tap, 30 ps ahead of the mean on placement estimates; the macros are clocked
30 ps ahead of the mean, so their inputs need 30 ps less; and the chains take
their leaves in the tree's own order, so that most links between leaves join
two leaves of one branch.

Clock plan
----------

The tree stage aims the macros' clock pins and the bus input stage's tap at
the registers' mean arrival less a lead, on placement estimates. Those
targets had counted only the registers on ungated leaves, 19 to 40 ps off the
mean over all registers that the port budgets use once gated groups held
most registers; they now count every register. The estimates read the tree
differently from the routed wires: the mean came out 13% later on extracted
wires than on placement estimates, and the bus tap's wire, on upper layers,
faster. Aimed 45 ps ahead, the stage came out 55 ps ahead at sign-off's
extraction (run ``t6``), past the port-register window of 47.15 ps and the
skew limit; on the port's own net it came out 94 ps ahead (run ``t8``). The
tap now never joins the port's net or the first level, and aims 30 ps ahead:
27.1 ps at SS and 12.5 ps at FF on extracted wires, its earliest register 31.8 ps
(run ``respin4``). The skew over all sinks is 64.5, 55.2 and 53.7 ps at SS, TT and FF,
under 80, with the macros' read clocks earliest and gated leaves latest.

Ring outputs
------------

Release 2.0 placed the ring stop's output registers 25 to 35 um from the
ring_out pins, and their clock-to-output spread from 299 to 563 ps. A fence
now holds the 85 registers and the ring_out port buffers by the pins on the
south edge. Alone it left 161 ps of spread (run ``t6``): power recovery had
sized some bits' inverters down to INVxp33, since the 1.6 ns budget left
them nearly 2 ns of slack, and one bit's flop also drove a long scan link.
The layout's own SDC now holds each ring output's clock-to-output under
430 ps at SS, which repair keeps, and the SS model's bits spread
18.7 ps (``make check-ring-spread``).

Power recovery
--------------

After setup repair, the tree stage gives the setup slack beyond 35 ps to
power and area (``repair_timing -recover_power``), and hold is repaired after
it. Placement estimates read setup about 15 ps below sign-off, so the design
keeps its 20 ps of margin at sign-off: +64.6 ps at SS.

The spare plan's ECO classes
----------------------------

The spare plan's metal ECOs join the fill enable. Release 1.1's
reserved-code compare of the result bits costs about 200 ps on that path,
release 2.1's range compare of the key's first byte 305 ps as made (runs
``eco1`` and ``eco2``). The layout of run ``respin3`` left 240 ps of setup
slack from the completion registers' leaf flag to the fill enable (368 ps in
release 2.0), spent by repair and power recovery, so an ECO of the second
class would no longer fit. The layout's own constraints now keep 330 ps on
every path from the completion registers, and ``make check-eco-reserve``
holds the slack at SS against each class's cost: 411.7 ps from the leaf
flag, 393.0 ps from the result bits and 375.2 ps from the key bits (run
``respin4``).

The spare plan's delay model (``make spare-budget``) read release 1.0's
fill-path figures and was not run on this placement. It is retired rather
than fed from the layout, since the one figure that it could set beside the
check, the slack before the ECO, would come from the same timing run (Spare
cells in the specification). Two trial changes on a copy of this layout
measured instead what the check stands for. Run ``eco2-trial`` took release
2.1's ECO 2 change script (commit ab441ce) through the ECO stage, and run
``eco1-trial`` a change script of the plan's ECO 1 compare: four NOR4 on the
result bits' ``QN``, a NAND4, and an OAI22 of that, bit 1's ``QN`` and the
leaf flag, driving the flag's one load toward the fill (``_29001_/A``). Both
rules are in the RTL, so each trial adds a term that the fill enable already
holds. Each routed in about 10 seconds with no router violation, and
``eco_paths`` timed it at SS on the flow's extraction with the sign-off's
functional constraints. The lines are the start layout's, ``eco1-trial``'s
and ``eco2-trial``'s::

    SS max through _29001_/A slack_ps 411.7 from u_threads.done_leaf$_DFF_P_/QN to u_sweeper.u_visited_gate.u_icg/ENA
    SS max through _29001_/A slack_ps 200.1 from u_threads.done_result[15]$_DFF_P_/QN to u_sweeper.u_visited_gate.u_icg/ENA
    SS max through _29001_/A slack_ps 236.7 from u_threads.fill_key[30]$_DFF_P_/QN to u_sweeper.u_visited_gate.u_icg/ENA

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - run
     - clock edge to ``_29001_/A``, predicted before routing (ps)
     - routed (ps)
     - error
     - slack left (ps)
   * - eco1-trial
     - 277.7
     - 306.6
     - -9.4%
     - 200.1
   * - eco2-trial
     - 275.6
     - 268.3
     - +2.7%
     - 236.7

The check counts on 193.0 ps left from the result bits and 70.2 ps from the
key bits, so both trials left more. From the leaf flag it counts on 211.7 ps,
and ECO 1's trial left 200.1 ps on the fill path. Its compare spread over six
groups, since the result bits lie across 71 um, and its first level's longest
net (42.5 um) routed to 12.0 fF against the 9.0 fF predicted, which is most
of the prediction's miss. The ECO stage's own checks passed on both, with
hold at +10.2 ps at FF. Not run on the trials: ``eco_paths`` at FF,
equivalence and the sign-off. The change scripts are not kept in the
repository.

Reserving the slack moved the layout, and the new bus input tap's long wire
read 20 ps slower at FF on global routes than on extracted wires. Hold repair
at global route then added 434 cells on ``bus_in`` that extraction shows
52 ps of slack over, and the delay cells rose from 748 (run ``respin3``) to
1,110, past the bound of 1,000, with 754 on ``bus_in``. Both stay open: the
spare plan's classes must fit, while the delay cells' bound is a target of
this release.

A fault found on the way
------------------------

The first gated layouts failed the netlist power run, and the equivalence
check of the tree stage's netlist found ``key_ready`` and 5,565 other points
different from the RTL. A bisection of the tree stage by netlists written
after each step put it in the scan reorder: when a chain's last flop also fed
logic through its output inverter, the reorder moved that inverter's input to
the new last flop, which rewired the function. It now moves only the scan
output's own branch. Releases 1.0 to 2.1 were each proven equal to their RTL
after routing, so none carried the fault.

Report excerpts
---------------

Run ``respin4``, the layout of record (``runs/final_routed.png`` is its
picture). ``make hold-buffers``, on the sign-off's FF parasitics::

    hold buffers 1110, hold repair's own 646
    scan shift                  66      66     0      0     59     1.12   26.0  -12.2    7.4   19.6    9.7   29.3     2      32     32
    macro input                 82      81     0      1     74     1.11    9.2   -7.4   50.0   34.4    5.7   40.1    22      24     38
    register to register        46      46     0      0     33     1.39   29.4   -5.3    4.6   22.1   19.5   41.6     0       7     39
    port                       916     453   460      3    473     1.94   12.2    0.0    3.2   62.4  -10.2   52.2   342      69    507
    port                       buffers  repair  port   skew   hold  delay  slack
    bus_in (in)                    754     434   320    8.5    4.4   70.2   50.9
    hold buffers 1110 (bound 1000, an open item)

``make check-eco-reserve``::

    eco1     u_threads.done_leaf*         slack   411.7 ps, the class costs 200 ps: PASS
    eco1     u_threads.done_result*       slack   393.0 ps, the class costs 200 ps: PASS
    eco2     u_threads.fill_key*          slack   375.2 ps, the class costs 305 ps: PASS

``make check-clock-skew``, ``make power-classes`` and ``make check-ring-spread``::

    SS     clk   spef   7251 registers   16 macros   min 222.0   mean 264.8   max 286.5   skew 64.5
    BOUND virus: cells 16.18 mW, at most 17.20 mW, PASS
    BOUND mixed: cells 14.70 mW, at most 15.55 mW, PASS
    earliest ring_out_data[9] 262.4 ps, latest ring_out_data[67] 281.1 ps, spread 18.7 ps (bound 100.0 ps)

Run ``respin4-record``, the whole sign-off with ``--record``::

    PASS  goals        10 of 10 items passed
    SIGNOFF PASS rlu_slice: 30 passed; not applicable: frozen, antenna, levels, record

Trials
------

Each was built through global routing and judged there (``make power-grt``
and the hold report on global-route estimates), or routed where the clock
figures needed extraction. Runs ``t1`` to ``t12`` were made on working trees
between the commits named.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - t1
     - the flow on release 2.1's RTL: macros 30 ps and bus stage 20 ps
       ahead, delay cells for hold alone, power recovery, ring fence
     - bus stage 12 ps late at global route: the targets counted ungated
       leaves alone; 429 + 410 hold cells at the tree and global route
   * - t2
     - gated RTL (commit 1dfd0e4), targets over every register
     - tree stage stopped: 3.5 ps of hold at SS lost to the last design
       repair; then 1,442 delay cells at global route (``bus_in`` 589, scan
       428); the netlist power run failed
   * - t3
     - delay cells as input port buffers, ring buffers in the fence
     - the tree stage's netlist not equal to the RTL (the scan reorder fault)
   * - t4
     - scan reorder mended
     - 1,720 delay cells: setup repair sized the input cells back to plain
       buffers; cells at global route 16.79 mW virus, 14.81 mW mixed
   * - t5
     - input cells kept from sizing, bus stage 45 ps ahead, spare plan whole
     - 1,533 delay cells (``bus_in`` 604, macro inputs 202)
   * - t6
     - input cells sized by group (HB2 on ``bus_in``)
     - 1,060 at global route, ``bus_in`` 320; routed: skew 89.5 ps (bus
       stage 55 ps ahead), ring spread 161 ps, both failed
   * - t7
     - chains in tree order, ring outputs held even, bus stage 30 ps ahead
     - 654 delay cells at global route (scan 78); the tap on the port's net
   * - t8
     - FIFO words as registers (commit 2e49ede), as t7
     - routed: skew 126 ps, bus stage 94 ps ahead; ring spread 25 ps
   * - t9
     - the tap kept off the trunk
     - skew 73 ps, bus stage 20 ps ahead; 1,206 delay cells, ``bus_in`` 850
   * - t10
     - HB4 cells on ``bus_in`` and the key inputs
     - skew 77 ps, 755 delay cells, ``bus_in`` 409
   * - t12
     - bus stage 35 ps ahead
     - ``bus_in`` 359, 708 in all, but the stage 45.4 ps ahead against the
       window of 47.15 ps and the skew 79.2 ps against 80; not kept
   * - respin3
     - t10's flow with the spare plan's bands filled first (commit 7a46ef4)
     - SIGNOFF PASS; 748 delay cells (``bus_in`` 409), but 240 ps left for
       the spare plan's ECO classes, where ECO 2's class needs 305; released
       as a candidate (run ``release-respin3``) and replaced
   * - respin4
     - the fill path's reserve (commit c60033d)
     - the layout of record: the classes fit; 1,110 delay cells
       (``bus_in`` 754)
