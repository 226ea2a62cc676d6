Timing models against flat timing on ring_clk
==============================================

``make check-views`` times each port group through the timing model, as one
cell in a small top, and compares its worst slack with flat timing of the
routed block and its SPEF. Setup is compared at SS and hold at FF, in both
modes. In run ``respin4`` every ``clk`` row agreed within 4.2 ps, but the
``ring_clk`` rows differed by up to 12.4 ps in the functional mode and
21.9 ps in shift, five of them outside the tolerance of 12.2 ps (11.8 at
hold). We traced them on respin4's layout (``final.odb`` and its hand-off
SPEF), wrote the three models again one corner a session, and ran the
comparison there (run ``ring-views``).

The clock gates are timed alike on both sides: the gate in front of
``u_ring_cmd.u_cmd_fifo.g_word[2].word[32]`` reads 25.3 ps in the model's
session and in flat timing. Three other faults made up the difference, two in
the comparison and one in the models.

Causes
------

- **Shift reference register.** The flat shift session read the SDC with
  ``scan_en`` at 1, so no clock edge passed a gate, and the SDC referred the
  ``ring_clk`` budgets to the ungated ``u_ring_rst.settle`` (224.6 ps late at
  SS). The session then opened the gates and recorded
  ``g_word[2].word[32]`` (215.1 ps) as the reference. The 9.5 ps between them
  is the step from the functional rows to the shift rows (+11.0 to +20.4 at
  setup). At FF the step was 4.0 ps, and ``clk`` moved by 7.5 ps but stayed
  inside its tolerance. The gates' test enable is now held at 0 before the
  SDC is read, and the shift rows equal the functional ones.
- **Clock port net counted twice.** The model's clock arcs start at an
  undriven pin and hold the block's own net from ``ring_clk`` to
  ``clkbuf_0_ring_clk``: 12.3 fF of wire, 9.0 ps late at SS from an undriven
  port. Flat timing puts that net into the driving cell's delay at the tree
  root (35.5 ps, against 28.3 ps for the same cell into the model's lumped pin
  load). The comparison counted the model's arcs from the tree root and took
  the 7.2 ps as a driver difference, so the net stood once in the difference
  and again in the tolerance. On ``scan_out[7]`` flat timing gave 170.9 ps
  from the root to the launching register, and the model's arcs 183.1 ps from
  its pin. A separate session now times each clock port net from an undriven
  port, from the SDC without its driving cells, and flat timing counts the
  insertion from the port. The driver difference of ``ring_clk`` falls to 1.8
  ps at SS and 2.6 ps at FF. In release 2.1 the net carried 8.2 fF in all,
  against 14.4 fF now, and the difference was 2.7 ps.
- **Inputs on one signal.** With the port net counted once, the ring and
  result input rows fell to -10.3 and -6.2 ps. The router writes the models,
  and by default it times gate inputs that carry one signal as switching
  together, where flat timing times each alone. From ``ring_in_data[84]`` the
  OA332x1 ``_46097_`` (A2 and A3 on one net) read 100.3 ps against 89.2, and
  from ``res_ready`` the AO32x1 ``_33087_`` (A1 and B1 on one net) 101.8 ps
  against 94.7. The hand-off views now time each input alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode and check
     - group
     - respin4 (ps)
     - ring-views (ps)
   * - func setup
     - ring input / output
     - -1.3 / -12.0
     - +2.0 / -3.0
   * - func setup
     - scan_ring input / output
     - +11.0 / -12.4
     - +2.0 / -3.4
   * - func hold
     - ring input / output
     - -10.0 / +9.3
     - -2.1 / +1.3
   * - func hold
     - scan_ring input / output
     - -9.9 / +9.2
     - -2.0 / +1.3
   * - shift setup
     - scan_ring input / output
     - +20.4 / -21.9
     - +2.0 / -3.4
   * - shift hold
     - scan_ring input / output
     - -13.9 / +13.1
     - -2.0 / +1.3
   * - tolerance
     - ``ring_clk`` setup / hold
     - 12.2 / 11.8
     - 6.8 / 7.6
   * - every ``clk`` row
     - worst difference
     - 4.2
     - 1.9
   * - tolerance
     - ``clk`` setup / hold
     - 7.2 / 7.3
     - 5.1 / 5.2

The comparison passes with every row of both clocks inside the tolerance, and
``check-views-bad`` still fails on the model with an early ``key_ready`` arc
(+40.1 ps). The ``check-views-ring`` item is closed.

In the new models 55 of 3,594 tables changed at SS, 81 at TT and 43 at FF
(``scripts/liberty_diff.py``). All are setup or hold arcs of ``ring_in_*``,
``ring_in_valid``, ``key_valid`` and ``res_ready``, or the clocks' minimum
period, and every value fell: setup by up to 26.9 ps (``ring_in_valid`` at
SS), hold by up to 15.1 ps (``ring_in_data`` at SS), and the ``clk`` minimum
period by 8.8 ps at TT. Clock-to-output and all other arcs are unchanged, the
ring outputs still spread 18.7 ps, and both modes' hand-off SDCs are written
byte for byte as before.

Not checked
-----------

- The comparison reads the worst row of each group, so the changed arcs of
  single pins were not compared with flat timing one by one. TT is not
  compared at all.
- The models still time the root from the pin's slew plus the net's own, so
  the root slew reads 87.8 ps where flat timing has 74.7. That costs about
  3 ps of latency at SS and accounts for most of the remaining difference.
- The tolerance still moves by the driver difference. For ``ring_clk`` at SS
  a model that is 5.0 ps early to 8.7 ps late against flat timing now passes,
  where it was 19.3 ps early to 5.0 ps late before.
- The LEF, netlist and SPEF of run ``ring-views`` are respin4's, not written
  again, and sign-off was not run on its models.

On release 3.1's layout
-----------------------

Run ``h2`` wrote the views of the layout with the post-route hold stage and
ran the comparison. Every row passes. The closest is the ``clk`` scan input
in shift at setup, -4.8 ps against a tolerance of 5.1 ps (+0.7 ps in the
functional mode, where the path ends at another register), and every
``ring_clk`` row lies within 2.7 ps of flat timing against 6.1 ps at setup
and 6.8 ps at hold.
