Release 3.1: hold judged on extracted wires
============================================

Release 3.0 (run ``respin4``) left 1,110 delay cells against the target of
1,000, and 754 on ``bus_in`` against 320, one port cell a bit. Its hold report
showed 434 of the ``bus_in`` cells added by the global-route stage's hold
repair, on paths that kept 52 ps of hold slack over them on extracted wires.
Release 3.1 keeps 3.0's RTL, tree stage and margins (10 ps of hold in hand,
the same uncertainties, derates and port budgets) and changes two things: the
estimate on which the global-route stage repairs, and the stage at which hold
is judged last.

Estimate against extraction
---------------------------

The script ``scripts/estimate_vs_extraction.tcl`` compares the clock
arrivals at FF that the global-route stage estimates with those of the
sign-off's extraction of the routed layout, on the same nets. With the platform's wire values
alone, every group read late, the bus input stage most, because its tap runs
from the second tree level over about 160 um of M4 to M7:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - sinks, mean early arrival at FF
     - count
     - wire values alone (respin4's routes)
     - extraction rules (respin4's routes)
     - extraction rules (respin5's routes)
   * - ``clk`` registers
     - 6,931
     - +11.2 ps
     - +1.1 ps
     - +0.5 ps
   * - macro clock pins
     - 16
     - +7.9 ps
     - -0.1 ps
     - -0.3 ps
   * - ``ring_clk`` registers
     - 789
     - +8.6 ps
     - -2.5 ps
     - -1.1 ps
   * - bus input stage
     - 320
     - +18.7 ps
     - -0.9 ps
     - -1.2 ps

Along the first bus register's clock path the wire values brought the edge
12.8 ps late to the tap buffer, 9.2 ps of it on the tap's trunk net
(``clknet_2_0__f_clk``, 158 um of M4 to M7 on the global routes), and the
tap buffer and the leaf added 5.7 ps more from the slower slew. A late capture clock on the bus input stage is a hold
need that extraction does not confirm, and the global-route repair filled it.
The router can estimate from the kit's extraction rules, which it does not by
default; the global-route stage now asks it to through a hook, and ``make
check-estimate-correlation`` holds each group within 5 ps, with the wire
values alone as its bad input.

The hold stage
--------------

Stage ``12_hold`` (``flow/hold_repair.tcl``) runs on the routed database,
before fill. It extracts the layout as the sign-off does (OpenROAD with the
kit's rules and via resistances, ``flow/extract.tcl``), times hold at SS, TT
and FF in one session with the layout's constraints, and takes out every
delay cell whose hold slack less its own delay, on each edge, still exceeds
the margin by a 2 ps guard, while setup keeps its margin. The cells with the
most slack in hand go first, and each later one is judged on the timing
without the earlier ones. The router estimates each merged net until it is
routed, which can read a few picoseconds better than the routed wire, so the
stage then routes the merged nets incrementally, extracts again, and repairs
the ends under the margin, and only those: the router's hold repair pads ends
that meet the margin narrowly unless told not to, for wires that are still to
come, and on the routed layout none are. It routes the repair, extracts once
more and saves ``12_hold.odb``. It fails if a clock net changed. No cell is
downsized.

The router's own extraction reads about 9% more wire capacitance than the
sign-off's from the same rules (92.04 against 84.19 pF on the final layout of
run ``h1``), and so reads hold up to 6.7 ps better on short paths. The stage
judged on it in runs ``h1`` and ``h2``, where sign-off then read 9.57 ps at FF
on a load of a cell that the stage had taken out. The hand-off SPEF was that
extraction too. Both now come from ``flow/extract.tcl``, whose SPEF gives
every net the sign-off's capacitance (84.19 pF in all).

Runs
----

- ``hold-alone``: the stage alone on respin4's routed database, with 3.0's
  global-route repair in front of it. It judged 649 delay cells, took out
  564 and left 546, with hold at 10.2 ps and no repair needed. The surplus
  was real, but the global-route stage still moved cells and wires for 434
  cells that were taken out again.
- ``h1``: the full flow with the estimate from the rules and the first form
  of the stage (the router's extraction, rising edges). The tree stage came
  out equal to 3.0's (530 delay cells, most of them port cells), the
  global-route repair added 99 cells where respin4's added 571, and the stage
  took out 83 of the 176 it judged and left 554. Signed off in the same run
  with every group but the committed models passing, and hold +9.57 ps at FF.
- ``h2``: the same layout with the views' fixes (``runs/ring_views.rst``). A
  fresh clone of its commit, 734d346, passed ``make signoff`` with the record
  compared (run ``rec-734d346``, 24 minutes). The review of the stage then
  found the faults R45 to R53 of the design review, and this candidate was
  replaced.
- ``h3``: the stage on the sign-off's extraction, each edge judged, with the
  router's default hold repair. It started at 9.8 ps, took out 52 cells, and
  its repair put 400 delay cells on 5 ends that missed the margin, 183 of them
  on ``bus_in``: 969 in all and 503 on ``bus_in``. Failed.
- ``h4``: as h3 with only the missing ends repaired. 52 taken out, 10 nets
  changed by the repair, 573 delay cells and 320 on ``bus_in``, hold 10.0 ps
  on the stage's extraction. The models' comparison failed one row by 0.1 ps
  (below).
- ``h5``: as h4 with timing models of each mode (below).
- ``respin5`` and ``respin5-record``: the layout of record and its sign-off.

The first form of the estimate check read the final layout's parasitics into
the global-route database and stopped on the merged nets; it now allows those,
since it reads clock arrivals alone and the stage refuses any change to a
clock net.

Delay cells by class
--------------------

From ``make hold-buffers`` (the sign-off's FF parasitics, the layout's
constraints) on the layouts of record of both releases:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - class
     - respin4 (3.0)
     - respin5 (3.1)
     - note
   * - ``bus_in`` port group
     - 754
     - 320
     - the HB4 port cells alone, 34.7 ps of hold slack on average
   * - other port groups
     - 162
     - 141
     - port cells, and one repair cell on ``scan_in``; none on ``scan_en``
   * - macro inputs
     - 82
     - 63
     -
   * - scan shift links
     - 66
     - 41
     -
   * - register to register
     - 46
     - 8
     -
   * - all
     - 1,110
     - 573
     - targets 1,000 and 320

Report lines of run ``respin5``::

    start: setup 48.5 ps, hold 9.8 ps on extracted wires, corners SS TT FF
    surplus: 160 delay cells judged, 52 taken out, 108 kept; 46 nets merged
    after removal: setup 48.4 ps, hold 9.8 ps on extracted wires
    repair round 1: 10 nets changed
    after round 1: setup 48.4 ps, hold 10.0 ps on extracted wires
    delay cells 573

    hold buffers 573 (bound 1000)
    hold buffers on bus_in (in) 320 (bound 320)

    worst group mean -2.0 ps (limit 5.0 ps), worst sink -5.7 ps (limit 8.0 ps) PASS

The last line is ``make check-estimate-correlation``; its bad input, the same
routes estimated from the wire values alone, reads +16.3 ps on the group means
and +23.1 ps at the worst sink.

Sign-off figures of ``respin5-record`` against ``respin4-record``: hold at FF
+10.04 ps (+9.8), now over the repair margin at sign-off as well, setup at SS
+50.6 ps (+64.6), cells' power under the virus 16.09 mW (16.18), cell area
5,764.2 um2 (5,797.3), drop 1.95% on VDD and 1.41% on VSS (as 3.0). Setup at
SS came out 14 ps lower, 30.6 ps over the +20 ps kept as margin; the worst
path is a thread's address bit into the enable of its result clock gate, and
why it lost the slack was not traced.

Not checked
-----------

- The kit has no antenna rules, so the incremental routes were checked for
  router violations (none) and by the sign-off's DRC, not for antennas.
- The stage judges the layout's own constraints, in which ``scan_en`` is free
  but cut from hold; the sign-off's functional and shift modes were timed by
  the sign-off run.
- The removal still takes each edge's delay at the earliest corner. All of
  run h2's removals were limited at FF; a cell limited at SS or TT would be
  judged with a smaller delay than it has there, which the repair after the
  second extraction catches but the guard does not.
- No delay cell is downsized.
