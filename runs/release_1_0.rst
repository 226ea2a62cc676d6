Release 1.0
===========

Release 1.0 of Balaton-RLU is commit 559f953. Its layout is that of run
``spares``, and its figures of record are those of run ``spares-record``
(``runs/signoff.csv``). Run ``release-1.0`` rebuilt everything from a fresh
clone of 559f953 with ``build/`` empty, on 8 threads:

- ``make signoff``: synthesis, the layout flow to GDS, the hand-off views,
  the project checks, the whole sign-off, and the reports that read it, in
  38 minutes. Exit status 0, SIGNOFF PASS with the record compared.
- ``signoff run signoff/rlu_slice.toml -j 6 --release`` on that build
  (its own ``--out``), 25 minutes. SIGNOFF PASS under the release bars, with nothing open.

The routed DEF, the LEF, the three timing models, the netlist, the SPEF, the
SDC of each mode and the virus activity came out byte for byte equal to those
of run ``spares-record``. CI (``.ci/run``) passed on a clean clone of 559f953
in 14 minutes.

Views
-----

Sizes and SHA-256 of the release run's views are in ``handoff/MANIFEST.tsv``.
The LEF and the timing models are committed under ``handoff/``, and the
sign-off's rebuilt check holds every new build to them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - size
     - content
   * - ``rlu_slice.gds``
     - 80.9 MB
     - layout with the standard cells merged; the SRAM macros are empty
       cells of the kit's abstract views
   * - ``rlu_slice.lef``
     - 0.15 MB
     - abstract: outline, pins, blockages of M1 to M9
   * - ``rlu_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2.2 to 2.3 MB each
     - timing models, one corner a session, from the functional SDC without
       driving cells
   * - ``rlu_slice.v``
     - 6.1 MB
     - final netlist with the scan chains and the spare cells, fill left out
   * - ``rlu_slice.spef``
     - 82.2 MB
     - extracted parasitics (one set of rules serves every corner)
   * - ``rlu_slice.func.sdc``, ``rlu_slice.shift.sdc``
     - 0.5 MB each
     - constraints of the functional and shift modes
   * - ``rlu_slice.virus.saif``
     - 13.0 MB
     - activity of every cell pin over the virus window of ``+test=virus`` on
       the final netlist

Checks
------

Sign-off in ``make signoff``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS rlu_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The release run::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS rlu_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its 26 other lines are the same checks with the same item counts as above,
and ``report.json`` marks the run as a release.

The project's own checks in the same ``make signoff``, each seen to fail on
its bad input in ``make test`` or in the same run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - verdict in run ``release-1.0``
   * - four-state reset check, RTL and netlist
     - PASS, 0 unknown control outputs over 1,609 ``clk`` and 380
       ``ring_clk`` samples
   * - scan shift through every chain
     - PASS, 8 chains, 200 bits each, 0 wrong
   * - SLVT share
     - PASS, 7.57% against 32%
   * - core clock skew over all sinks
     - PASS, 34.5 / 28.5 / 26.6 ps at SS / TT / FF against 80 ps
   * - reset assertion, synthesized and routed
     - PASS
   * - timing models against flat timing
     - PASS, 30 rows within tolerance
   * - hold buffers by path class
     - PASS, 4 of 2,179 unclassified (0.18%, bound 1%)
   * - power by the 4 mW rule
     - 52.1 mW virus, 44.3 mW mixed
   * - virus drop map at 1.25 times
     - 1.22% VDD, 1.02% VSS (1.97% and 1.50% with the SRAMs doubled)

Open
----

- Two mutants survive, for the reasons in ``runs/mutants.rst``.
- The instance count is 49,672 without fill, 1.4% over the planned 49,000,
  with 464 spare cells.
- Not run: dynamic IR drop, electromigration, and chip-level timing with the
  neighbours' real views.
