ECO 1: no fill for a reserved-code leaf
=======================================

From release 1.1 a walk that ends in a leaf holding 18'h3FFFF or 18'h3FFFE
returns that value but does not fill the route cache (interface, Result
codes). We made the change as an ECO on release 1.0's routed database and
left the frozen design as it was: ``make signoff`` still rebuilds release
1.0's layout, and the ECO level is built on top of it.

The RTL, model and testbench change is ``eco/eco1.patch``, applied to a copy
under ``build/eco1/src``. In the RTL one term clears ``fill_valid`` when the
completion register's result is either code. The bench's ``+test=update``
ends with three leaf cases (each reserved code and an ordinary value), each
looked up, rewritten over the ring without an invalidation and looked up
again. The reference model and both protocol models follow the rule in the
copy.
The patched RTL is synthesized in the copy as the equivalence reference and
is not laid out.

Metal alone
-----------

The compare of bits 17 to 1 needs five levels of two-input spare gates. The
spares are the kit's smallest cells (NAND2xp5, NOR2xp33, AO22x1) and stand in
groups about 17 um apart, so each level took 100 to 180 ps at SS. We tried
the three places where the rule can be made (``make eco1-metal``, one run
each, routed with no violation):

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - place
     - spares
     - worst setup at SS
     - end point
   * - completion register outputs (the leaf flag)
     - 17
     - -428.3 ps
     - ``u_sweeper.visited[86]`` through the collision check
   * - cache write enables, in a form with fewer gates than a correct one
     - 21
     - -261.2 ps
     - ``wen_in`` of cache way 2
   * - completion register inputs (the leaf flag's next value)
     - 18
     - -892.8 ps
     - ``u_threads.done_leaf`` D pin

At the outputs the compare starts from the registers at 451 ps and ends at
1,082 ps, where release 1.0's leaf flag arrived at 417 ps with 221.6 ps to
spare::

     4   10.31  161.54  451.25 ^ u_threads.done_result[17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1    4.11  134.93  586.18 v spare_35_nor/Y (NOR2xp33_ASAP7_75t_R)
     1    8.06  148.30  734.48 ^ spare_34_nand/Y (NAND2xp5_ASAP7_75t_R)
     1    4.37  155.59  890.07 v spare_36_nor/Y (NOR2xp33_ASAP7_75t_R)
     1    7.32  111.50 1001.56 v spare_35_mux/Y (AO22x1_ASAP7_75t_R)
     1    3.06   80.62 1082.18 v spare_46_mux/Y (AO22x1_ASAP7_75t_R)
                              -428.28   slack (VIOLATED)

The write enables have more slack (201 to 296 ps) but are gated after the
compare, which ends near 1,015 ps, by two more spare levels against a required
time of 1,118 ps. The inputs of the register see the result only after the
completion arbiter, at 946 to 1,044 ps, with 104 to 178 ps to spare. No place
came within 260 ps, so the change could not close in metal.

The ECO as made
---------------

``flow/eco1.tcl`` builds the compare from six added SLVT cells where fill
stood beside the completion register: four OR gates take the 17 inverted
result bits, a fifth ORs them into "no reserved code", and a NAND2 with the
leaf flag gives the inverted fill enable that the flag's one load toward the
fill expects. A spare inverter gives the leaf flag's true polarity. The seven
fill cells under the added cells were removed and the gaps beside them filled
again. No start cell moved or changed size (``build/eco1/flow/eco1.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - cell
     - group
     - function
     - distance to the nets it joins (um)
   * - ``eco1_result_or0`` (OR5x2)
     - added
     - OR of bits 16, 15, 2, 17, 3
     - 0.5 to 3.5 from the bits, 13.5 to its load
   * - ``eco1_result_or1`` to ``or3`` (OR4x2)
     - added
     - OR of four bits each
     - 0.4 to 4.6 from the bits, 0.8 to 6.8 to the load
   * - ``eco1_not_reserved`` (OR4x2)
     - added
     - no reserved code
     - 14.7 to its load
   * - ``spare_46_inv`` (INVx1)
     - ``spare_46``
     - leaf flag, true polarity
     - 6.9 from the flop, 3.2 to its load
   * - ``eco1_fill_enable`` (NAND2x1)
     - added
     - fill enable, inverted
     - 16.1 to its load

.. image:: eco1.png
   :alt: The ECO's cells and wires beside the completion register

The picture (``make eco1-picture``, run ``eco1-record``'s layout) shows the
ECO's cells and new wires in yellow and the result bit and leaf flag nets that
it joined in magenta, over the cells around them, with the other wires
hidden. The added cells stand among the completion register's flops, below
the south-west corner of cache way 2 and above node bank 4, and the leaf
flag's load lies to the north, west of cache way 2.

Of the spare cells 463 are left. Every group is whole but ``spare_46`` (north
centre), which lost its inverter: 12 groups stand in each third of the north
half, and 9, 10 and 9 in the south half's west, centre and east thirds.

The first layout of the ECO moved every load of the leaf flag, and one of
them was the inverter of the register's own enable feedback. Sign-off's
equivalence and RTL checks found it (run ``eco1-first``)::

    FAIL  equiv        5 of 6 items passed, 755 s
            fail registers: 1 of 7966 registers' next states differ from the synthesised netlist: u_threads.done_leaf

The script now moves only the loads toward the fill, and refuses a cell that
would serve both.

Paths through the fill enable
-----------------------------

``make eco1-fill-paths`` times the paths through the fill enable's load on
the flow's own extraction, in release 1.0 and after the ECO, setup at SS and
hold at FF, each corner in a session of its own. The figures are those of
run ``release-1.1``; an earlier form of the report, with both corners in one
session, gave the same figures on the layout of run ``eco1-record`` but
stopped on the router's message check in a clean build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - release 1.0
     - release 1.1
   * - worst setup at SS (to ``u_sweeper.visited[86]``)
     - +221.6 ps from ``done_leaf``
     - +78.5 ps from ``done_result[6]``
   * - worst hold at FF
     - +73.4 ps (``done_leaf`` to itself)
     - +137.0 ps (to cache way 1's ``wen_in``)

After the ECO the path runs ``done_result[6]`` (451.4 ps), ``eco1_result_or1``
(+60.7), ``eco1_not_reserved`` (+49.4), ``eco1_fill_enable`` (+26.7) into
release 1.0's fill logic, 136.8 ps more than the leaf flag took. The flag's
own hold loop keeps its path and is no longer among these.

Nets and layers
---------------

The frozen check counted 27 nets rerouted and 6 cells added
(``make eco1-layers`` compares the routed DEFs: 7 new nets and 21 with changed
wiring). 26 of them are the ECO's: the 17 result bits, the leaf flag, the
spare's tie net and the seven new nets. The router moved two neighbours, a
high-fanout net of the lookup logic (``_21201_``) and one clock leaf net
(``clknet_leaf_4_clk``), whose wiring changed but whose cells and sinks did
not (the frozen check holds the tree). The goal allows six such neighbours.

The wiring changed on M1 to M6 and on V1 to V5. M7, V7, M8, V8 and M9 are
unchanged, which the frozen check holds. Since six cells were added, a respin
also needs every base layer; on the spare cells alone it would have needed
those metal and via masks only.

Sign-off
--------

Run ``eco1`` signed off the second layout with ``--record`` (SIGNOFF PASS, 30
checks), but its mutant draw, which comes from each expression's text and so
differs from release 1.0's, left one control mutant alive: the enable of the
sweeper clear's ways stuck at 0 (``rlu_sweeper.sv:385``). From the random
start of the mutant runs the ways register holds all ones, so every sweeper
clear wiped its whole set. No covered entry survived, and no run looked up an
uncovered key of a swept set afterwards. The update run now ends with two keys
in one set and an invalidation that covers only the first: after the
acknowledge the second must hit in five cycles. Run ``eco1-record`` repeated
the whole sign-off on the same layout with that bench and ``--record``, and its
figures are those of record for the ECO level::

    PASS  frozen       12 of 12 items passed, 359 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed, 360 s
    PASS  slack        42 of 42 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 288 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... setup_slack_ns=0.051326 hold_slack_ns=0.009972 ...
    SIGNOFF PASS rlu_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

Setup is +51.3 ps at SS and hold +10.0 ps at FF in every mode, the worst
paths being release 1.0's, and the fill path is not among them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (spares-record)
     - release 1.1 (eco1-record)
   * - setup, hold (ps)
     - +51.1, +10.0
     - +51.3, +10.0
   * - cell area (um2), instances without fill
     - 6,597.96, 49,672
     - 6,598.65, 49,678
   * - wire length (um)
     - 532,638
     - 532,709
   * - static drop at virus power, VDD and VSS
     - 1.97%, 1.47%
     - 1.97%, 1.47%
   * - sign-off power (mW)
     - 99.638
     - 99.640
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - lines and branches covered
     - 100%, 99.1%
     - 100%, 99.1%
   * - mixed and all-miss streams (keys per cycle)
     - 1.0, 0.907
     - 1.0, 0.907

The mixed and all-miss streams hold no reserved leaf, and their figures did
not move. The two mutants that survive are release 1.0's (``runs/mutants.rst``).
In the first layout's whole run the mutant check stopped with a tool error
(``prlimit: failed to execute ... Text file busy``), and it passed in both
later runs.

The project's own equivalence run
----------------------------------

Beside the sign-off's equivalence and RTL checks, ``make eco1-equiv-final``
(run ``eco1-equiv``, on the build of run ``signoff-f07a892``) proved the ECO
level's routed netlist, fill left out, equal to the patched RTL with
``scan_en`` held at 0, in 1.5 minutes. ``make eco1-equiv-final-bad`` ran the
same check on release 1.0's routed netlist, which fills a reserved-code leaf,
and it was refused, the first difference found at cache way 0's write enable,
in 10.5 minutes. ``make signoff`` runs the first after the sign-off; the
second is run by hand.

Not done
--------

- The change is not metal-only: six cells were added, so the base layers
  changed.
- The router moved a clock leaf net's wiring, which the frozen tree check does
  not see as a change.
