ECO 2: keys to uncached destinations
====================================

From release 2.1 a walk for a key whose destination lies in 0.0.0.0/8,
127.0.0.0/8 or 224.0.0.0/4, in any VRF, returns its leaf's result as before
but does not fill the route cache (interface, Destinations that are not
cached). We made the change as a metal ECO on release 2.0's routed database,
on its spare cells alone, and left the frozen design as it was: ``make
signoff`` still rebuilds release 2.0's layout and views, and the ECO level is
built on top of it.

The change
----------

``eco/eco2.patch`` changes a copy under ``build/eco2/src``. In the RTL one
term, the OR of three compares of ``fill_key[31:24]``, clears ``fill_valid``,
so a suppressed fill writes no way and takes no part in the collision check.
The reference model and both protocol models follow the rule, each protocol
model with a planted fault that fills an uncached walk. The case generator
draws the mixed stream's repeats and invalidation targets outside the ranges,
with every random draw unchanged, and writes the case files, of which six
change. The bench's latency run gains a second part, written from the
interface: in three VRFs the first and last address inside each range and the
nearest one outside it on each side, each looked up alone twice and again in
reverse order, two reserved-code leaves inside ranges, and a full set that the
range keys must not disturb. It was first a run of its own,
``+test=uncached``, which the sign-off's design check refused as a 13th run
(at most 12, run ``eco2-signoff``), so its keys and checks now follow the
latency run's own, whose figures come from its own part alone. A third part
offers one key of each range, and a neighbour of each, every cycle (see
Bursts of one key). The patched RTL is synthesized in the copy as the
equivalence reference and is not laid out.

Spare cells used
----------------

``flow/eco.tcl`` is the general ECO stage and ``flow/eco2.tcl`` the change.
The destination byte's flops give ``QN`` alone. Each bit's true polarity comes
from a spare inverter next to its flop, so that the flops' own inverters keep
their loads and their long wires to the cache's write data. The compare is
three levels:

- four NOR4 find the high and low nibble all zero (0.0.0.0/8) and
  ``0111 1111`` (127.0.0.0/8), and a NAND4 finds ``1110`` in the high nibble
  (224.0.0.0/4),
- an AOI22 joins the first four into "neither zero nor loopback",
- a NAND3 of the leaf flag (true polarity, from a spare inverter by its flop),
  that join and the NAND4 gives the inverted fill enable, which takes the leaf
  flag's place on its one load toward the fill (``remap9647/C``).

Each gate is the nearest free spare of its function to its inputs, and the
last to its inputs and its load. The stage report (``build/eco2/flow/eco2.rpt``)
lists every spare used:

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 20 44

   * - cell
     - group
     - band
     - role
     - nearest pin of each joined net (um)
   * - ``spare_41_invb``, ``spare_56_invb``, ``spare_42_inva``,
       ``spare_41_inva``, ``spare_56_inva``, ``spare_42_invb``,
       ``spare_57_invb``, ``spare_55_invb`` (INVx2)
     - 41, 56, 42, 57, 55
     - north
     - bits 24 to 31, true polarity
     - 1.6 to 21.7 from the flop, 0.5 to 21.1 to the nearest load
   * - ``spare_56_nor4a`` (NOR4xp75)
     - 56
     - north
     - bits 31 to 28 all zero
     - 1.2 to 2.2 from the inverters, 21.9 to the AOI22
   * - ``spare_41_nor4b`` (NOR4xp75)
     - 41
     - north
     - bits 27 to 24 all zero
     - 0.5 to 20.0 from the inverters, 1.4 to the AOI22
   * - ``spare_41_nor4a`` (NOR4xp75)
     - 41
     - north
     - bit 31 zero, bits 30 to 28 one
     - 7.2 to 19.5 from its inputs, 1.9 to the AOI22
   * - ``spare_56_nor4b`` (NOR4xp75)
     - 56
     - north
     - bits 27 to 24 all one
     - 2.5 to 15.7 from the flops, 20.6 to the AOI22
   * - ``spare_56_nand4a`` (NAND4xp75)
     - 56
     - north
     - not ``1110`` in bits 31 to 28
     - 1.2 to 1.6 from its inputs, 19.5 to the NAND3
   * - ``spare_41_aoi22`` (AOI22x1)
     - 41
     - north
     - neither zero nor loopback
     - 1.9 to 21.9 from the NOR4s, 22.1 to the NAND3
   * - ``spare_29_inva`` (INVx2)
     - 29
     - thread
     - leaf flag, true polarity
     - 1.9 from the flop, 43.1 to the NAND3
   * - ``spare_55_nand3`` (NAND3x1)
     - 55
     - north
     - fill enable, inverted
     - 19.5 to 43.1 from its inputs, 44.3 to its load

Sixteen spares of six groups were used: the base grid's groups 29, 41 and 42
and the dense-tile groups 55, 56 and 57, all by the completion register in
the north band but the leaf flag's inverter in the thread band. The spares
left free in each band, as the stage counts them:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10 10

   * - band (groups)
     - NAND4
     - NOR4
     - NAND3
     - NOR3
     - AOI22
     - OAI22
     - AO22
     - INV
     - BUF
   * - north (16)
     - 31
     - 28
     - 15
     - 16
     - 15
     - 17
     - 16
     - 24
     - 16
   * - thread (24)
     - 48
     - 48
     - 24
     - 24
     - 24
     - 23
     - 24
     - 47
     - 24
   * - bank (8)
     - 16
     - 16
     - 8
     - 8
     - 8
     - 8
     - 8
     - 16
     - 8
   * - south (10)
     - 20
     - 20
     - 10
     - 10
     - 10
     - 10
     - 10
     - 20
     - 10

A cell counts in the band where it stands, and one group by the border of the
north and thread bands has its OAI22 on the north side, so the north band
shows 17 and the thread band 23. Every other count is the band's groups less
the spares used. The flops are not counted.

.. image:: eco2.png
   :alt: The ECO's spare cells and new wires by the completion register

Predicted and measured delay
----------------------------

``make eco2-budget`` times the logic that the stage chose, before routing,
from the stage's description of each net (its driver, its pins before and
after, and its load on release 2.0's extraction). ``make eco2-paths`` times
the routed paths through the moved load and every spare used, setup at SS and
hold at FF, one corner a session, on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - level on the worst path (from ``fill_key[30]``)
     - first model (ps)
     - model as corrected (ps)
     - routed (ps)
   * - register clock to ``QN``
     - 229.1
     - 214.9
     - 205.2
   * - spare INVx2
     - 49.9
     - 36.0
     - 33.4
   * - NOR4xp75
     - 57.2
     - 55.1
     - 52.4
   * - AOI22x1
     - 28.8
     - 28.7
     - 27.0
   * - NAND3x1
     - 65.8
     - 65.7
     - 70.5
   * - wire to the fill logic's pin
     - 8.8
     - 8.8
     - 5.4
   * - clock edge to ``remap9647/C``
     - 439.7 (+11.7%)
     - 409.1 (+3.9%)
     - 393.8

The first model missed by more than 10%. Its cause was the start register's
net: the model hung a straight wire from the driver to each new pin on top of
the net's measured load, 21.1 fF, where the router rebuilt the net as one
tree over its old and new pins, 16.1 fF. The slower ``QN`` edge then slowed
the inverter after it. The model now takes a rectilinear spanning tree over a
net's pins and adds to the measured load only its growth over the old pins
(Spare cells in the specification). What is left is mostly the same net,
whose old route held a detour that the router dropped when it rebuilt it.

Paths through the new logic
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path through the fill logic's leaf pin
     - release 2.0
     - release 2.1
   * - worst setup at SS (to ``u_lookup.k2_fill_key[42]``)
     - +368.3 ps from ``done_leaf``
     - +63.4 ps from ``fill_key[30]``
   * - worst hold at FF (to cache way 2's ``wen_in``)
     - +74.3 ps from ``done_leaf``
     - +118.8 ps from ``done_leaf``

In release 2.0 the leaf flag reached the fill logic 124.2 ps after its clock
edge. The compare reaches it 393.8 ps after its own, which costs the path
305 ps of its 368 ps; the rest of the block's paths are unchanged, and the
worst path of the block stays release 2.0's.

Nets and layers
---------------

The sign-off's frozen check counted 49 nets rerouted and no cell added,
removed, moved or resized. ``make eco2-layers`` compares the routed DEFs: 16
new nets and 33 with changed wiring. 31 are the ECO's own (the eight ``QN``
nets, the leaf flag, the tie nets of the six groups and the 16 new nets), and
18 are short neighbours in the north band that the detailed router moved to
clear its own violations. The goal, written before the sign-off run, is their
sum.

The wiring changed on M1 to M7 and on V1 to V6, so a respin of release 2.1
needs those metal and via masks. V7, M8, V8 and M9 are unchanged, which the
frozen check holds, and so is every base layer, since no cell moved.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - change
     - result
   * - ``eco2-first``
     - true polarity from the flops' own inverters, the nearest one; routed on
       M2 to M6
     - setup -21.6 ps on the flow's extraction: bit 30's nearest inverter was
       an INVxp33 that took 190 ps under its new load
   * - ``eco2-m6``
     - the strongest of the flops' inverters, a spare one for bit 30; routed
       on M2 to M6
     - the compare met setup (+75.6 ps), but the detailed router took every
       net that used M7 off it: 2,972 nets changed wiring
   * - ``eco2-taps``
     - the same on the flow's layers, M2 to M7
     - +73.1 ps, 58 nets changed and 9 added; the flops' inverters drive the
       cache's write data over long M5 and M6 wires, and rerouting them moved
       38 neighbours
   * - ``eco2``
     - a spare inverter for every bit's true polarity, M2 to M7
     - +63.4 ps, 33 nets changed and 16 added, 18 neighbours; the layout of
       record

Sign-off
--------

Run ``eco2-signoff`` signed off the first layout of the ECO level whole and
failed on one item, a 13th bench run::

    FAIL  design       13 of 14 items passed, 149 s
            fail bench/runs: 13 runs (at most 12)

The uncached keys then joined the latency run. Run ``eco2-record`` signed
off the same layout with that bench and ``--record`` (with the patch of
commit 99c8bb4; the later patch changes only the pipeline model), and its
figures are those of record for the ECO level::

    PASS  design       14 of 14 items passed, 139 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  slack        42 of 42 items passed, 381 s
    PASS  frozen       11 of 11 items passed, 409 s
    PASS  rtl          6 of 6 items passed, 438 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 77 s
    figures: ... setup_slack_ns=0.054085 hold_slack_ns=0.008436 ... power_mw=99.291
    SIGNOFF PASS rlu_slice_eco2: 31 passed; not applicable: antenna, levels, record

The goals read cells added, removed, moved and resized 0 and nets rerouted 49
(at most 49). Every frozen item, V7, M8, V8 and M9 among them, had 0 changes.
The three planted faults, each the patched RTL with one range left out, were
caught by the latency run at its first key of that range. The mutant draw
holds one that leaves out a range (``dest_loopback`` stuck at 0), caught by
the latency run; 29 of 30 and 20 of 20 were caught, the survivor being
release 2.0's (``runs/mutants.rst``). Lines and branches are covered 100% and
99.1%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (respin-record)
     - release 2.1 (eco2-record)
   * - setup, hold (ps)
     - +54.1, +8.4
     - +54.1, +8.4
   * - cell area (um2), instances without fill
     - 6,608.4, 49,713
     - 6,608.4, 49,713
   * - wire length (um)
     - 519,464
     - 519,847
   * - static drop at virus power, VDD and VSS
     - 1.99%, 1.46%
     - 1.99%, 1.46%
   * - sign-off power (mW)
     - 99.28
     - 99.29
   * - power by the 4 mW rule, virus and mixed (mW)
     - 51.80, 44.01
     - 51.82, 44.18 (run ``eco2``, release 2.0's bench)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - mixed and all-miss streams (keys per cycle)
     - 1.0, 0.907
     - 1.0, 0.907

Project checks of the ECO level (``make eco2-checks``, run ``eco2``): scan
shift through all eight chains, the reset assertion check, the cell mix
(8.5% SLVT), clock skew 43.9, 30.8 and 27.1 ps at SS, TT and FF, and the
four-state reset check on the patched RTL and its netlist all passed. The
equivalence checker proved the routed netlist equal to the patched RTL and
refused release 2.0's routed netlist against it (``make eco2-equiv``,
``make eco2-equiv-bad``). The timing models moved from release 2.0's by at
most 1.19 ps (``make eco2-model-diff``), and the LEF abstract equals 2.0's.

Bursts of one key
-----------------

The latency run's edge part looks each key up alone, so no lookup met the
cycle in which a suppressed fill would have written its set (review R31). Its
third part, added after run ``eco2-record`` (commit ab441ce), offers a key
every cycle for 62 lookups, in two VRFs, for one key inside each range and
one just outside it. Each key walks eight nodes in eight banks, so its walks
never wait for each other's reads. Results leave in key order, so a hit among
walks leaves a cycle after the walk ahead of it and its latency shows
nothing. The check is on spacing instead: each walk holds one of the 18
threads for at least 34 cycles, so 19 results of a range key's burst must
span at least 32 cycles. The first key is answered within 42 cycles (4n + 10
at eight levels), and 20 more keys follow that, so 35 lookups of each burst
were taken after its first result. The neighbours' keys must be offered
where a hit puts them, and one of their bursts must give 19 results in under
32 cycles, which shows that the spacing can see a hit.

Run ``eco2-bursts``, on the patched RTL::

    uncached range 0.0.0.0/8: 2 bursts of one key a cycle in 2 VRFs, 70 lookups taken after the first result; 19 results span 34 cycles at least
    neighbours: 6 bursts of one key a cycle in 2 VRFs, 210 lookups taken after the first result, 210 of them offered when a hit would be; 19 results span 18 cycles at least
    BENCH PASS

A copy whose collision check took the fill ahead of the range gate, with the
write port still gated, passed the latency run without the bursts and failed
with them::

    key 207 (3e1/00bf4e7a), lookup 36 of the burst from key 171, taken in cycle 4729, 10 cycles after the burst's first result:
    destination 0.191.78.122 inside the uncached range 0.0.0.0/8 answered 3a07f in cycle 4771, 18 cycles after key 189, ...

On release 2.0's RTL and on the copies with one range left out, the edge
part reaches the run's limit of ten errors first. With the limit lifted in a
copy of the bench, each of the six range bursts failed 26 times on 2.0's RTL,
and only the removed range's two bursts on each copy. That copy of the bench
and the collision copy were not committed. The latency run's simulated time
grew from 3,983 to 6,048 ns.

Hit share of the mixed stream
-----------------------------

The bench counts the mixed stream's repeated keys, 1,470 of 3,000, not its
hits. ``make eco2-hit-share`` counts the cycles in which the lookup stage
(``u_lookup``, K2) holds a valid key that hits, by a counter added to a copy
of each release's bench, in the mixed run (run ``hit-probe``)::

    release_2_0: lookup hits: run 1125 of 3000, window 734 of 2000 (cycles 2429 to 4429)
    release_2_1: lookup hits: run 1175 of 3000, window 771 of 2000 (cycles 2429 to 4429)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lookups that hit
     - release 2.0 RTL and case
     - release 2.1 copy
   * - whole run, of 3,000
     - 1,125 (37.5%)
     - 1,175 (39.2%)
   * - measuring window, of 2,000
     - 734 (36.7%)
     - 771 (38.6%)

The hit share did not fall, but in both releases fewer than half of the
keys hit. A repeat misses if its key's first walk is still in flight, if its
entry was evicted or if an invalidation covers it, and the counts were not
split by cause. The 1.0 keys a cycle was thus met with more misses than the
requirement's half.

Power
-----

``make eco2-power`` runs the power rule and its split by class of cell on the
ECO's layout, as ``make power-rule`` and ``make power-classes`` do for release
2.0, with release 2.0's bench and SRAM access rates (the virus case is the
same in both releases; 2.0's mixed case holds 141 repeats to the ranges that
walk under 2.1, and 2.0's access rates count the fills that 2.1 leaves out).
The 16 spares used count as logic in 2.1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class (mW)
     - virus, 2.0
     - virus, 2.1
     - mixed, 2.0
     - mixed, 2.1
   * - clock tree
     - 3.580
     - 3.580
     - 3.403
     - 3.422
   * - registers
     - 7.066
     - 7.071
     - 6.494
     - 6.540
   * - repeaters
     - 3.523
     - 3.522
     - 3.144
     - 3.185
   * - logic
     - 3.764
     - 3.775
     - 3.482
     - 3.545
   * - spares
     - 0.087
     - 0.086
     - 0.087
     - 0.086
   * - all cells
     - 18.72
     - 18.73
     - 17.28
     - 17.45
   * - total with the SRAMs by the rule
     - 51.80
     - 51.82
     - 44.01
     - 44.18

The mixed stream draws 0.17 mW more in 2.1, from the walks of its repeats to
the ranges. The hold buffers are the same cells in both releases.

Protocol models
---------------

The copy's message model passed with 506,336 states in 42 s. Its pipeline
model ran past the 450 s limit twice with a free choice of uncached keys
(above 5.2 million states), so in the copy the key of set 0 goes to an
uncached destination and the key of set 1 to a cached one: 1,207,933 states
in 98 s. With ``make eco2-model-faults`` all 22 planted faults of the copy
are caught, the two new ones (an uncached walk that fills, one in each
model) among them. Release 2.0's fault of a flush clear that meets a sweeper
clear was not caught there (no error in 1,217,607 states), since it needs
lines in both sets, and the copy's list leaves it to release 2.0's model
(Protocol models, Uncached destinations).

Not done or not checked
-----------------------

- Run ``eco2-record`` signed off the bench before the bursts of one key.
  The release run ``release-2.1`` signed off the patch with them.
- The collision copy that the bursts catch is not among the bad inputs of
  ``make eco2-bench-bad``, which aim at the ranges' decode.
- The mixed stream hits 38.6% of its window's keys, not half, in 2.1 as in
  2.0 (36.7%). No stream with half of its keys hitting has been run.
- The pipeline model of the copy holds no set with both kinds of key.
- Release 2.1's power comes from release 2.0's bench and SRAM access rates,
  so it counts fills that 2.1 leaves out.
- The project's drop map at 1.25 times the virus power was not made again for
  2.1; sign-off's drop at the virus power is the same as 2.0's.
- The router moved 18 neighbour nets; the bound on rerouted nets was set from
  the trial's count before the sign-off run, not from a model of the router.
