Release 3.0
===========

Release 3.0 of Balaton-RLU is commit 5b078a3: a full-layer respin with
release 2.1's function in the RTL, 218 clock gates, the input delay cells,
the early macros and bus input stage, the ring output fence, power recovery
and the fill path's reserve for the spare plan's ECO classes
(``runs/power_recovery.rst``). Its layout is that of commit c60033d, and its
figures of record are those of run ``respin4-record`` (``runs/signoff.csv``).
Run ``release-3.0`` rebuilt everything from a fresh clone of 5b078a3 with
``build/`` empty and the locked limits beside the clone, on 8 threads:

- ``make signoff``: synthesis, the layout flow to GDS, the views, the project
  checks, the whole sign-off and the reports, in 19 minutes. Exit status
  0. SIGNOFF PASS, 31 checks, with the lock, the goals (10 of 10), the
  planted faults (3 of 3) and the record (22 of 22) compared. Every project check and report passed, with the
  three items of ``signoff/pending`` reported as open: 1,110 delay cells in
  all against 1,000, 754 on ``bus_in`` against 320, and five ``ring_clk`` rows
  of the timing models against flat timing.
- ``signoff run signoff/rlu_slice.toml --release`` on that build (its own
  ``--out``), 11 minutes. SIGNOFF PASS under the release bars, 31 checks, and
  ``report.json`` marks the run as a release with nothing left unrun.

The synthesized netlist, the routed DEF and every view but the GDS came out
equal to those of the development build of runs ``respin4`` and
``respin4-record`` byte for byte; the GDS is the same size and differs in its
hash. The LEF abstract equals release 2.0's byte for byte, and the
three timing models equal those committed under ``handoff/`` (rebuilt check,
4 of 4). CI (``.ci/run``) passed on a clean clone of 5b5ba0b, the first
candidate, in 10 minutes (run ``ci-5b5ba0b``); commit 5b078a3 differs from it
in the layout's constraints, one check and records.

A first release candidate, commit 5b5ba0b with run ``respin3``'s layout, gave
SIGNOFF PASS from a fresh clone and under the release bars (run
``release-respin3``) with 748 delay cells. It left only 240 ps of setup slack
for the spare plan's ECO classes on the fill path, where ECO 2's class needs
305 ps, and was replaced by this layout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - release 3.0
     - run
   * - setup at SS / hold at FF
     - +54.1 / +8.4 ps
     - +64.6 / +9.8 ps
     - respin4-record
   * - cells' power, virus / mixed stream
     - 18.72 / 17.28 mW
     - 16.18 / 14.70 mW
     - respin4-record, respin4
   * - slice by the 4 mW rule, virus / mixed stream
     - 51.80 / 44.01 mW
     - 48.59 / 40.90 mW
     - respin4
   * - sign-off power, drop VDD / VSS at virus power
     - 99.29 mW, 1.99 / 1.46%
     - 96.04 mW, 1.95 / 1.41%
     - respin4-record
   * - cell area with the spares
     - 6,608.4 um2
     - 5,797.3 um2
     - respin4-record
   * - instances without fill
     - 49,713
     - 38,645
     - respin4
   * - delay cells in all / on ``bus_in``
     - 2,083 / 939
     - 1,110 / 754 (open)
     - respin4
   * - skew over all sinks at SS / TT / FF
     - 43.9 / 30.8 / 27.1 ps
     - 64.5 / 55.2 / 53.7 ps
     - respin4
   * - ``ring_out_data`` clock-to-output in the SS model
     - 299 to 563 ps
     - 262.4 to 281.1 ps
     - respin4
   * - slack for the spare plan's ECO classes (leaf flag / key bits)
     - 368.3 ps / -
     - 411.7 / 375.2 ps
     - respin4
   * - mutants caught, all / control
     - 29 / 20
     - 28 / 20
     - respin4-record
   * - lines / branches covered
     - 100 / 99.1%
     - 100 / 100%
     - respin4-record

Views
-----

``handoff/MANIFEST.tsv`` gives the size and SHA-256 of every view of the
release run: the GDS (the SRAM macros are empty cells of the kit's abstract
views), the LEF abstract (release 1.0's byte for byte), the three timing
models committed under ``handoff/``, the netlist with the scan chains and the
spare cells, the SPEF, the SDC of each mode and the virus activity. The chip's
changes against release 2.0 and 2.1 are in the integration notes, section
Release 3.0: new timing models, a lower power, and the bus input stage and
the macros clocked ahead of the mean insertion; the pins do not change.

Not run or not checked
----------------------

- The three open items above stand in ``signoff/pending``.
- The spare budget's delay model was not re-run on release 3.0's placement;
  the classes are held by the measured slack (``make check-eco-reserve``).
  The plan's rules gave 57 groups of 815 cells, one fewer than in 2.0.
- Two mutants survive (``runs/mutants.rst``); the bench is locked for this
  release.
