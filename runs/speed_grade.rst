Release 4.0: the 1.2 GHz grade
==============================

Release 4.0 is one layout of release 3.1's netlist that signs off twice: as
level ``rlu_slice`` at 943 ps with the limits of the 1.06 GHz grade, and as
level ``rlu_slice_1200`` at 833 ps. The 1.2 GHz grade keeps the function, the
cycle counts, the outline, the pins and the power bumps, and its key and
result budgets shrink to 336 and 376 ps. The layout is implemented against the
833 ps constraints. The RTL and the synthesized netlist are release 3.1's
(synthesis still reads the 943 ps constraints), so no restructured unit needed
a sequential proof against release 3.1's RTL.

Trial
-----

Before the layout was changed, release 3.1's routed layout (run ``base31``,
rebuilt from commit c6c3bd2, whose layout scripts are 9bd38cb's) was timed at 833 ps on the
sign-off's extraction with the 1.2 GHz grade's functional constraints
(``make path-classes``). Then release 3.1's netlist was laid out against the
833 ps constraints (run ``trial1200``), with setup repair free to take SLVT
cells at every stage, and timed by class after placement, after the tree and
routed. The classes come from ``flow/path_classes.tcl``: the cache hit path
ends at the K2 stage's registers of the tag compare and way select
(``u_lookup.k3_direct`` and ``u_lookup.k3_result``), and the walker's read
stage at each lane's return registers.

.. list-table:: Setup at SS by class at 833 ps (ps, with failing ends)
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - class
     - release 3.1 routed
     - ``trial1200`` placed, before repair (ideal clocks)
     - ``trial1200`` after the tree (estimates)
     - ``trial1200`` routed (extraction)
   * - hit path
     - -15.2 (17)
     - -20.1 (29)
     - +52.0
     - +50.6
   * - walker's read stage
     - -54.3 (19)
     - -54.5 (8)
     - +14.4
     - +26.8
   * - clock gate enables
     - -59.3 (31)
     - -
     - +18.8
     - met
   * - key ports
     - -6.5 (2)
     - -
     - +47.3
     - met
   * - result ports
     - +4.7
     - -
     - +34.2
     - met
   * - sweeper's set choice
     - -29.9 (3)
     - -
     - +133.9
     - met
   * - bus
     - -4.6 (1)
     - -
     - +45.2
     - met
   * - fill paths
     - +268.4
     - -
     - +306.1
     - met
   * - the rest of ``clk``
     - -54.5 (228)
     - -
     - +13.7
     - +26.9

Release 3.1's layout misses 833 ps on 301 endpoints. Laid out against 833 ps,
its placement repair closed every end on ideal clocks (+24.9 ps), and the
routed trial met every class. A dash marks a class that was not split out at
that stage; "met" marks a class whose worst path was not the class's limit.

The macro arc is 239.8 ps in every run (218 ps typical with the 10% derate).
The split of the two macro-launched paths shows where the time came from:

.. list-table:: Worst path split at 833 ps (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - path, run
     - slack
     - macro
     - logic
     - wire
     - skew
   * - hit, release 3.1 routed
     - -15.2
     - 239.8
     - 554.9
     - 11.4
     - -4.4
   * - hit, ``trial1200`` routed
     - +50.6
     - 239.8
     - 456.8
     - 28.6
     - -21.7
   * - walker read, release 3.1 routed
     - -54.3
     - 239.8
     - 576.3
     - 6.0
     - -10.7
   * - walker read, ``trial1200`` routed
     - +26.8
     - 239.8
     - 485.0
     - 5.9
     - -24.1

The plan asked for about 46 ps out of the walker lane's wire and logic. Repair
at 833 ps took 91 ps out of its logic, by SLVT and sizing, while the lanes'
skew term grew by 13 ps. The wire stayed at 6 ps, since the lanes already sit
in their banks' channels.

Levers
------

The first lever, SLVT on the critical cones through repair at 833 ps, was
enough, so the others were not tried:

- SLVT: the share of instances rose from 7.2% to 17.6% in ``trial1200`` and
  13.5% in the layout of record (``grade2``; limit 32%). Leakage at TT in the
  sign-off's power rose from 1.59 to 1.62 mW, macros included, and the cells'
  power under the virus at 943 ps fell from 16.09 to 16.06 mW.
- Placement by data flow, RTL restructuring and useful skew: not tried. No
  unit was restructured, so no sequential proof against release 3.1's RTL was
  run; the locked testbench ran at both periods in the sign-off.

Layout of record
----------------

Run ``grade1`` signed off ``trial1200``'s layout at both levels and failed one
item: a ``ring_clk`` leaf buffer (BUFx3) that took five spare flops spread over
52 um switched in 69.8 ps at TT against the sign-off's 60 ps on seven clock
pins. The spare flops are hung on the nearest leaf after the tree is built, so
the builder never sized that leaf for them. The tree stage now steps such a
leaf's buffer up until every clock pin on it switches within 90 ps at SS
(about 58 ps at TT). In run ``grade2`` this resized two leaves, and the rest
of the flow repaired on the new tree::

    spare flop leaf clknet_leaf_137_clk: BUFx6f_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, 75.3 ps
    spare flop leaf clknet_leaf_9_ring_clk: BUFx3_ASAP7_75t_R to BUFx4f_ASAP7_75t_R, 82.7 ps

Setup at SS by class on the routed layout of ``grade2`` and its extraction
(``make path-classes``):

.. list-table:: Setup at SS by class, run ``grade2`` (ps)
   :header-rows: 1
   :widths: 28 18 18 36

   * - class
     - 943 ps
     - 833 ps
     - worst path at 833 ps
   * - hit path
     - +149.7
     - +39.7
     - way 3 to ``k3_result[4]``: macro 239.8, logic 465.7, wire 25.8,
       skew -25.8
   * - walker's read stage
     - +131.5
     - +21.5
     - bank 4 to lane 4 ``return_data[9]``: macro 239.8, logic 485.1,
       wire 10.8, skew -24.5
   * - bus
     - -
     - +22.6
     - ``bus_in[100]`` into the first stage
   * - the rest of ``clk``
     - -
     - +25.1
     - a thread's state into a bank scheduler row
   * - clock gate enables
     - -
     - +28.4
     - thread 0's address into its result gate
   * - result ports
     - -
     - +41.4
     - ``res_ready`` into the reorder buffer
   * - sweeper's set choice
     - -
     - +49.3
     -
   * - key ports
     - -
     - +57.8
     - ``key_addr[1]`` into ``k1_set``
   * - fill paths
     - -
     - +342.6
     - the ECO reserve, 345.1 ps from the result bits

At 943 ps the register classes gain the 110 ps of the period difference, and
the port classes 66 ps (key) and 61 ps (result), since their budgets shrink
too; the result port, +102.4 ps, is the 943 ps level's worst path.
The sign-off reads +22.1 ps at 833 ps and +103.1 ps at 943 ps (runs
``grade2-record-1200`` and ``grade2-record``). Hold is +10.2 ps at FF at both
levels, since it does not depend on the period.

The ECO classes keep their reserve at 833 ps: ``make check-eco-reserve`` reads
379.3 ps from the leaf flag, 345.1 ps from the result bits and 345.3 ps from
the key bits against 212 and 305 ps. ``make eco-trials`` rebuilds the costs
that the check counts: ECO 1's reserved-code compare (seven spares in six
groups) took 178.4 ps of slack through the fill, and release 2.1's range
compare (16 spares in five groups) 219.5 ps, each routed with no router
violation. On release 3.0's layout ECO 1's trial took 211.6 ps, which set
its class's cost.

Global routing ends 31 tracks over the adjusted capacity on 31 gcell edges,
none short of real tracks, and detailed routing is clean. The edges lie in the
columns of the fences' edges: 13 at the west edge of the ``ring_out`` fence
(x = 99.2 um), 10 at the west edge of the east bus stage's fence (x = 188.7
um, ``bus_out`` nets), three at the ``ring_out`` fence's east edge and one at
the west bus stage's fence. Every net of a fence leaves it through its edge.
The paths through the 523 nets over these edges keep at least +28.4 ps at 833
ps, 6 ps above the design's worst, so no critical path detours there, and the
fences were left as they are.

Release 3.1's setup loss against 3.0
------------------------------------

Release 3.1 kept +50.6 ps at SS at 943 ps against 3.0's +64.6 ps on a
byte-equal netlist. Both layouts were rebuilt from their commits (5b078a3 and
9bd38cb), extracted as the sign-off extracts and timed with the functional
constraints, which gave +64.6 and +50.7 ps. A third layout, 3.0's scripts with
3.1's layout SDC as the only change, gave +55.8 ps.

.. list-table:: Setup at SS, 943 ps (ps)
   :header-rows: 1
   :widths: 40 15 15 15

   * - endpoint (3.1's worst)
     - 3.0
     - 3.0 with 3.1's layout SDC
     - 3.1
   * - thread 12 result gate enable
     - 83.1
     - 88.9
     - 50.7
   * - bank 5 scheduler row 0
     - 96.8
     - 73.8
     - 55.7
   * - lane 2 ``return_data[10]``
     - 88.4
     - 55.8
     - 55.9
   * - thread 14 result gate enable
     - 93.4
     - 94.7
     - 56.9
   * - worst
     - 64.6
     - 55.8
     - 50.7

The loss is in cell delays (+40 to +55 ps on the same paths), with wires and
skew within a few ps. No delay cell was added or removed on these paths. Two
changes of release 3.1 act together:

- The hold false path from ``scan_en`` in the layout SDC (commit ff7b223)
  changes the tree stage: rerun with that line alone, 3.0's tree stage gave
  3.1's result exactly (81 ``ring_clk`` tree buffers in place of 76, 17,201
  cells resized in place of 11,440), and without it 3.0's layout byte for
  byte. This takes the worst slack from 64.6 to 55.8 ps.
- The global-route estimates from the extraction rules (commit c05cea3) read
  the thread 12 result gate path at +15.7 ps where the wire values alone read
  -23.0 ps, so the global-route stage, with its 10 ps margin, no longer
  repairs the thread gate paths. The ends under the margin fell from 11 to 4.
  These gates lose 33 to 38 ps, which sets 3.1's +50.7 ps.

The new estimates are closer to the extraction, so 3.0's slack on these paths
came from repair on pessimistic estimates. Not shown: 3.1's flow without the
``scan_en`` line, 3.0's flow with the new estimates carried through routing,
why a hold exception changes the tree stage's sizing, and why the clock
arrivals came 1 to 5 ps later with the same clock tree cells.
