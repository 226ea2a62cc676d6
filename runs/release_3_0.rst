Release 3.0
===========

Release 3.0 of Balaton-RLU is commit 5b5ba0b: a full-layer respin with
release 2.1's function in the RTL, 218 clock gates, the input delay cells,
the early macros and bus input stage, the ring output fence and power
recovery (``runs/power_recovery.rst``). Its layout is that of commit 7a46ef4,
first made in run ``respin3-first``, and its figures of record are those of
run ``respin3-record`` (``runs/signoff.csv``). Run ``release-3.0`` rebuilt
everything from a fresh clone of 5b5ba0b with ``build/`` empty and the locked
limits beside the clone, on 8 threads:

- ``make signoff``: synthesis, the layout flow to GDS, the views, the project
  checks, the whole sign-off and the reports, in 18 minutes. Exit status 0.
  SIGNOFF PASS, 31 checks, with the lock, the goals (10 of 10), the planted
  faults (3 of 3) and the record (22 of 22) compared. Every project check
  and report passed, with the two items of ``signoff/pending`` reported as
  open: 409 delay cells on ``bus_in`` against 320, and five ``ring_clk`` rows
  of the timing models against flat timing.
- ``signoff run signoff/rlu_slice.toml --release`` on that build (its own
  ``--out``), 10 minutes. SIGNOFF PASS under the release bars, 31 checks, and ``report.json`` marks the run as a release with nothing left unrun.

The synthesized netlist, the routed DEF and every view but the GDS came out
equal to those of the development build of runs ``respin3`` and
``respin3-record`` byte for byte; the GDS is the same size and differs in its
date records. The LEF abstract equals release 2.0's byte for byte, and the
three timing models equal those committed under ``handoff/`` (rebuilt check,
4 of 4). CI (``.ci/run``) passed on a clean clone of 5b5ba0b in 10 minutes,
beside the release run at a lower priority (run ``ci-5b5ba0b``).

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
     - +50.7 / +9.6 ps
     - respin3-record
   * - cells' power, virus / mixed stream
     - 18.72 / 17.28 mW
     - 15.93 / 14.49 mW
     - respin3-record, respin3
   * - slice by the 4 mW rule, virus / mixed stream
     - 51.80 / 44.01 mW
     - 48.34 / 40.68 mW
     - respin3
   * - sign-off power, drop VDD / VSS at virus power
     - 99.29 mW, 1.99 / 1.46%
     - 95.78 mW, 1.95 / 1.41%
     - respin3-record
   * - cell area with the spares
     - 6,608.4 um2
     - 5,781.4 um2
     - respin3-record
   * - instances without fill
     - 49,713
     - 38,599
     - respin3
   * - delay cells in all / on ``bus_in``
     - 2,083 / 939
     - 748 / 409
     - respin3
   * - skew over all sinks at SS / TT / FF
     - 43.9 / 30.8 / 27.1 ps
     - 77.8 / 54.4 / 45.1 ps
     - respin3
   * - ``ring_out_data`` clock-to-output in the SS model
     - 299 to 563 ps
     - 251.6 to 273.5 ps
     - respin3
   * - mutants caught, all / control
     - 29 / 20
     - 28 / 20
     - respin3-record
   * - lines / branches covered
     - 100 / 99.1%
     - 100 / 100%
     - respin3-record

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

- The two open items above stand in ``signoff/pending``.
- The spare budget's model was not re-run against release 3.0's placement for
  ECO 1's and ECO 2's logic; the plan's 58 groups stand.
- Two mutants survive (``runs/mutants.rst``); the bench is locked for this
  release.
