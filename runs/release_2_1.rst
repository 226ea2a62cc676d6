Release 2.1
===========

Release 2.1 of Balaton-RLU is commit ab441ce: release 2.0's routed
layout with ECO 2, made in metal alone on its spare cells, by which a key to
0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4 is answered but not filled
(``runs/eco2.rst``). Its layout was first made in run ``eco2``, and its
figures of record are those of run ``eco2-record`` (``runs/signoff.csv``, rows
``rlu_slice_eco2``). Run ``release-2.1`` rebuilt everything from a fresh
clone of ab441ce with ``build/`` empty and the locked limits beside the
clone, on 8 threads:

- ``make signoff``: synthesis, release 2.0's layout flow to GDS and its
  views, the ECO stage on 2.0's routed database and the views of 2.1, the
  project checks of both levels, both whole sign-offs and the reports, in 33
  minutes. Exit status 0. Release 2.0: SIGNOFF PASS, 30 checks, with the lock
  and the record compared. The ECO level: SIGNOFF PASS, 32 checks, with
  frozen 11 of 11, goals 11 of 11, faults 3 of 3 and the record compared.
- ``signoff run signoff/rlu_slice_eco2.toml --release`` on that build (its own
  ``--out``), 9 minutes. SIGNOFF PASS under the release bars, 32 checks, and
  ``report.json`` marks the run as a release with nothing left unrun.

Release 2.0's views came out equal to ``handoff/MANIFEST.tsv`` byte for byte,
all but the GDS, whose size is the same and whose hash differs. The ECO
level's LEF equals 2.0's, and its three timing models equal those under
``handoff/release_2_1/`` (rebuilt check, 4 of 4). The ECO's reports gave run
``eco2``'s figures again: 409.1 ps predicted and 393.8 ps measured to the
fill enable at SS, +63.4 ps setup at SS and +118.8 ps hold at FF through the
new logic, 49 nets rerouted (33 changed and 16 added), layers M1 to M7 and
V1 to V6, and 84 of 3,594 tables at SS moved by at most 1.19 ps.

Run ``signoff-9c5389d`` made the same ``make signoff`` from a fresh clone of
9c5389d, where synthesis and equivalence run through the general make
functions. Both levels gave SIGNOFF PASS, and the synthesized netlists, the
routed DEFs and every view equal those of run ``release-2.1``. The GDS files
of both levels hold the same records but for 344 date records (the library's
and 343 cells'). The GDS file behind ``handoff/MANIFEST.tsv`` was not at
hand, so it was compared by its hash alone.

Commit ab441ce carries the latency run's bursts of one key a cycle (run
``eco2-bursts``), which run ``eco2-record`` did not have; the record compare
of this run covered the same 21 figures. CI (``.ci/run``) passed on a clean
clone of f5a4faa, which adds records and ``make eco2-hit-share`` to ab441ce,
in 11 minutes, beside the release run at a lower priority (run
``ci-f5a4faa``).

Views
-----

Sizes and SHA-256 of the release run's views of the ECO level are in
``handoff/release_2_1/MANIFEST.tsv``. The LEF abstract is release 2.0's
(``handoff/rlu_slice.lef``), and the timing models are committed under
``handoff/release_2_1/``; the ECO level's rebuilt check holds every new build
to both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``rlu_slice.gds``
     - layout with the standard cells merged; the SRAM macros are empty cells
       of the kit's abstract views
   * - ``rlu_slice.lef``
     - abstract, byte for byte release 2.0's and 1.0's
   * - ``rlu_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner a session, from the functional SDC without
       driving cells; at most 1.19 ps from release 2.0's
   * - ``rlu_slice.v``
     - final netlist with the scan chains and the spare cells, fill left out
   * - ``rlu_slice.spef``
     - extracted parasitics
   * - ``rlu_slice.func.sdc``, ``rlu_slice.shift.sdc``
     - constraints of the functional and shift modes, written from release
       2.0's. Every value is 2.0's, but the port budgets of ``clk`` refer to
       another register, the one nearest the mean clock arrival on the ECO's
       parasitics
   * - ``rlu_slice.virus.saif``
     - activity of every cell pin over the virus window of ``+test=virus``
       on the final netlist

Checks
------

Sign-off of the ECO level in ``make signoff``::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS rlu_slice_eco2: 32 passed; not applicable: antenna, levels

Its 19 other lines passed with the same item counts as release 2.0's. The
release run gave the same 32 lines. Release 2.0's own sign-off in the same
``make signoff``::

    SIGNOFF PASS rlu_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The goals read cells added, removed, moved and resized 0 and nets rerouted 49
(at most 49), and every frozen item had 0 changes. Mutants: 29 of 30 and 20
of 20 caught, the survivor release 2.0's. Coverage: 100% of lines and 99.1%
of branches. Setup +54.1 ps at SS, hold +8.4 ps at FF, drop 1.99% at the
virus power.

The project's own checks of the ECO level in the same ``make signoff``, each
seen to fail on its bad input in ``make test`` or in the same run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - verdict in run ``release-2.1``
   * - equivalence of the routed netlist with the patched RTL
     - equivalent; release 2.0's routed netlist refused against it
   * - four-state reset check, patched RTL and its netlist
     - PASS, 0 unknown over 1,609 ``clk`` and 380 ``ring_clk`` samples
   * - scan shift through every chain
     - PASS, 8 chains, 200 bits each, 0 wrong
   * - reset assertion on the ECO's netlist
     - PASS
   * - SLVT share
     - PASS, 8.52% against 32%
   * - core clock skew over all sinks
     - PASS, 43.9 / 30.8 / 27.1 ps at SS / TT / FF against 80 ps
   * - timing models against flat timing
     - PASS, 32 rows within tolerance
   * - timing models against release 2.0's
     - written, 84 of 3,594 tables at SS moved, 1.19 ps at most
       (``res_data[0]``)
   * - power by the 4 mW rule
     - 51.82 mW virus, 44.18 mW mixed (2.0's bench and access rates)
   * - patched bench's latency run on bad designs (``make test``)
     - fails on release 2.0's RTL and on each copy with one range left out

Open
----

- One mutant survives, a walker lane's ``read_valid`` without its reset,
  equivalent for every legal reset (``runs/mutants.rst``).
- The instance count is 1.5% over the planned 49,000 with the spare cells.
- The copy's pipeline protocol model holds no set with both kinds of key, and
  leaves one of release 2.0's planted faults to release 2.0's model.
- The mixed stream hits 38.6% of its measuring window's keys (36.7% in 2.0),
  not half, although 49% of them repeat (run ``hit-probe``).
- Release 2.1's power comes from release 2.0's bench and SRAM access rates.
