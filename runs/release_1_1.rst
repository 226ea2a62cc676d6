Release 1.1
===========

Release 1.1 of Balaton-RLU is release 1.0's layout with ECO 1 (a leaf that
holds a reserved result code is answered but not filled into the cache), built
from commit ae380c0. Its figures of record are those of run ``eco1-record``
(``runs/signoff.csv``, rows ``rlu_slice_eco1``), and the ECO itself is
described in ``runs/eco1.rst``. A later commit gives the patched copy of the
pipeline protocol model parked leaves (model files only), which changes no
RTL, bench, layout or view. Run ``release-1.1`` rebuilt everything from a
fresh clone of ae380c0 with ``build/`` empty, on 8 threads:

- ``make signoff``: synthesis, release 1.0's layout flow to GDS and its views,
  the patched copy and its synthesis, the ECO on 1.0's routed database and the
  ECO level's views, the project checks of both, the whole sign-off of release
  1.0 and then of the ECO level, and the reports that read them, in 77
  minutes. Exit status 0, SIGNOFF PASS for both levels, each with the record
  compared.
- ``signoff run signoff/rlu_slice_eco1.toml -j 6 --release`` on that build
  (its own ``--out``), 34 minutes. SIGNOFF PASS under the release bars, with
  nothing open.

Release 1.0's LEF, timing models, netlist, SPEF, SDC and virus activity came
out byte for byte equal to those listed in ``handoff/MANIFEST.tsv``; only the
GDS's SHA-256 differs, in its date fields. The ECO level's timing models equal
those committed from run ``eco1-record`` and its LEF equals release 1.0's
(both held by its rebuilt check), and its figures equal that run's record.

Views
-----

Sizes and SHA-256 of the ECO level's views in this run are in
``handoff/release_1_1/MANIFEST.tsv`` (``make eco1-manifest``). The three timing
models are committed under ``handoff/release_1_1/``; the LEF is release 1.0's
``handoff/rlu_slice.lef``, which the ECO level's rebuilt check holds.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - size
     - content
   * - ``rlu_slice.gds``
     - 80.9 MB
     - layout with the standard cells merged, the ECO's six added cells and
       new wires included
   * - ``rlu_slice.lef``
     - 0.15 MB
     - byte for byte release 1.0's abstract
   * - ``rlu_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2.2 to 2.3 MB each
     - timing models, one corner a session, from the functional SDC without
       driving cells
   * - ``rlu_slice.v``
     - 6.1 MB
     - final netlist of the ECO level, fill left out
   * - ``rlu_slice.spef``
     - 82.2 MB
     - extracted parasitics
   * - ``rlu_slice.func.sdc``, ``rlu_slice.shift.sdc``
     - 0.5 MB each
     - constraints of the functional and shift modes, as in release 1.0

The virus activity file is written for release 1.0 only (the drop-map
reports of ``make signoff``), so it is not among the ECO level's views.

Checks
------

Sign-off in ``make signoff``, release 1.0 first::

    PASS  equiv        6 of 6 items passed, 184 s
    PASS  rtl          6 of 6 items passed, 259 s
    PASS  slack        42 of 42 items passed, 333 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.051088 hold_slack_ns=0.009972 ...
    SIGNOFF PASS rlu_slice: 30 passed; not applicable: frozen, antenna, levels, faults

then the ECO level::

    PASS  mutants      2 of 2 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  slack        42 of 42 items passed, 378 s
    PASS  frozen       12 of 12 items passed, 406 s
    PASS  rtl          6 of 6 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 584 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=6598.6 wire_length_um=5.3271e+05 power_mw=99.64
      setup_slack_ns=0.051326 hold_slack_ns=0.009972 ...
    SIGNOFF PASS rlu_slice_eco1: 31 passed; not applicable: antenna, levels, faults

Each level's other lines are the same checks as in release 1.0's note, every
one PASS. The release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  frozen       12 of 12 items passed, 332 s
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  rtl          6 of 6 items passed, 1385 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  gatesim      24 of 24 items passed, 1860 s
    PASS  drc          3 of 3 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 2033 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rlu_slice_eco1: 31 passed; not applicable: antenna, levels, faults

Its 20 other lines are the same checks with the same item counts as in
``make signoff``, and ``report.json`` marks the run as a release.

The project's own checks on the ECO level in the same ``make signoff``
(``make eco1-checks`` and the reports after the sign-off runs):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - verdict in run ``release-1.1``
   * - four-state reset check, patched RTL and ECO netlist
     - PASS, 0 unknown control outputs over 1,609 ``clk`` and 380
       ``ring_clk`` samples
   * - scan shift through every chain of the ECO netlist
     - PASS, 8 chains, 200 bits each, 0 wrong
   * - reset assertion, ECO netlist
     - PASS
   * - SLVT share
     - PASS, 7.58% against 32%
   * - core clock skew over all sinks
     - PASS, 34.5 / 28.5 / 26.6 ps at SS / TT / FF against 80 ps
   * - timing models against flat timing
     - PASS, 32 rows within tolerance, the largest difference 6.1 ps against
       8.8 (``ring`` outputs, setup)
   * - timing models against release 1.0's
     - largest change 0.63 ps (``res_data[14]`` clock-to-output at SS), cell
       area +0.685 um2
   * - the project's equivalence run, routed netlist against the patched
       RTL
     - PASS in run ``eco1-equiv`` on the build of run ``signoff-f07a892``
       (``make eco1-equiv-final``, from commit 2aac715); release 1.0's
       netlist refused (``make eco1-equiv-final-bad``)
   * - layers of the ECO's wiring
     - 28 nets (7 new, 21 with changed wiring), M1 to M6 and V1 to V5
   * - paths through the fill enable
     - setup at SS +78.5 ps (+221.6 in release 1.0), hold at FF +137.0 ps
       (+73.4 in release 1.0, on the leaf flag's own loop)

After the release run, ``make eco1-power-rule`` on the same build (run
``eco1-power``, from commit c628045, which adds the target) gave the power by the
4 mW rule on the ECO level: 52.14 mW under the virus and 44.26 mW under the
mixed stream, equal to release 1.0's to within 0.01 mW in every region, with
the ECO's netlist seeing release 1.0's virus and mixed windows cycle for cycle.

Run ``signoff-f07a892`` repeated ``make signoff`` from a fresh clone of
f07a892, which holds both later commits, with ``build/`` empty: SIGNOFF PASS
for release 1.0 and for the ECO level, each with the record compared, every
report passed (the ECO level's power rule among them), exit status 0, in 90
minutes. Both routed DEFs came out byte for byte equal to this run's, and
every view in both manifests too, the GDS's date fields aside.

The update run's failure on release 1.0's RTL and on the ungated copy, and the
patched bench on the patched RTL, are part of ``make test`` and passed in the
CI run of the same commit (below).

CI
--

``.ci/run`` on a clean clone of ae380c0 with an empty home folder passed in
19 minutes, beside the release run (exit status 0).

Open
----

- The change is not metal-only: six cells were added beside the completion
  register, so a respin needs the base layers too (``runs/eco1.rst``).
- The router moved the wiring of one clock leaf net beside the change; its
  cells and sinks are unchanged.
- Two mutants of release 1.0 survive (``runs/mutants.rst``).
