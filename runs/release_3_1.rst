Release 3.1
===========

Release 3.1 of Balaton-RLU is commit 9bd38cb: release 3.0's RTL, whose
synthesized netlist it rebuilds byte for byte, laid out again with hold
judged on the sign-off's extraction in a post-route stage
(``runs/hold_repair.rst``), the global routes' estimates taken from the kit's
extraction rules, timing models of each mode with the comparison's faults
mended (``runs/ring_views.rst``), a mixed stream that hits half the time
(``runs/mixed_stream.rst``) and the two surviving mutants proved to change no
output (``runs/mutants.rst``). Its layout is that of commit 66a203f, and its
figures of record are those of run ``respin5-record`` (``runs/signoff.csv``).
Run ``release-3.1`` rebuilt everything from a fresh clone of 9bd38cb with
``build/`` empty and the locked limits beside the clone, on 8 threads:

- ``make signoff``: synthesis, the layout flow to GDS with the post-route hold
  stage, the views, the project checks, the whole sign-off and the reports,
  in 20 minutes. Exit status 0. SIGNOFF PASS, 31 checks, with the
  lock, the goals, the planted faults and the record compared. Every project
  check and report passed, and ``signoff/pending`` is empty.
- ``signoff run signoff/rlu_slice.toml --release`` on that build (its own
  ``--out``), 11 minutes. SIGNOFF PASS under the release bars, 31
  checks, and ``report.json`` marks the run as a release with nothing left
  unrun.

The synthesized netlist came out equal to release 3.0's byte for byte
(SHA-256 beginning 0dcf716c). The LEF abstract equals release 2.0's, and the
six timing models equal those committed under ``handoff/`` from run
``respin5``, byte for byte. The other views' hashes are in
``handoff/MANIFEST.tsv``; the build of run ``respin5`` was not kept, so its GDS,
SPEF and final netlist were not compared with this run's. Global routing ended 34 tracks over the
adjusted capacity on 34 gcell edges, none short of real tracks, and the
detailed router left no violation; ``make runs-pictures`` on this build drew
the pictures in ``runs/``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 3.0
     - release 3.1
     - run
   * - setup at SS / hold at FF
     - +64.6 / +9.8 ps
     - +50.6 / +10.0 ps
     - respin5-record
   * - delay cells in all / on ``bus_in``
     - 1,110 / 754 (open)
     - 573 / 320
     - respin5
   * - timing models against flat timing
     - five ``ring_clk`` rows out, up to 21.9 ps (open)
     - every row of both clocks and modes within tolerance, worst 2.5 ps
     - respin5
   * - mixed stream: keys hitting at the lookup stage / keys per cycle
     - 38.6% / 1.0
     - 49.9% / 1.0
     - hit-share4, respin5-record
   * - cells' power, virus / mixed stream
     - 16.18 / 14.70 mW
     - 16.09 / 13.58 mW (14.27 on 3.0's stream)
     - respin5-record, respin5, power-3-0-stream
   * - slice by the 4 mW rule, virus / mixed stream
     - 48.59 / 40.90 mW
     - 48.50 / 37.91 mW
     - respin5
   * - sign-off power, drop VDD / VSS at virus power
     - 96.04 mW, 1.95 / 1.41%
     - 95.94 mW, 1.95 / 1.41%
     - respin5-record
   * - cell area with the spares
     - 5,797.3 um2
     - 5,764.2 um2
     - respin5-record
   * - instances without fill
     - 38,645
     - 38,122
     - respin5
   * - skew over all sinks at SS / TT / FF
     - 64.5 / 55.2 / 53.7 ps
     - 65.3 / 58.8 / 56.7 ps
     - respin5
   * - ``ring_out_data`` spread in the SS model
     - 18.7 ps
     - 20.6 ps
     - respin5
   * - slack for the spare plan's ECO classes (leaf flag / key bits)
     - 411.7 / 375.2 ps
     - 411.8 / 380.2 ps
     - respin5
   * - mutants caught, all / control
     - 28 / 20
     - 28 / 20; the two survivors proved equivalent
     - respin5-record, proofs31
   * - lines / branches covered
     - 100 / 100%
     - 100 / 100%
     - respin5-record

Views
-----

``handoff/MANIFEST.tsv`` gives the size and SHA-256 of every view of the
release run: the GDS (the SRAM macros are empty cells of the kit's abstract
views), the LEF abstract (release 2.0's byte for byte), the six timing models
committed under ``handoff/`` (three corners each of the functional and the
shift mode), the netlist with the scan chains and the spare cells, the SPEF
from the sign-off's extraction, the SDC of each mode and the virus activity.
The chip's changes against release 3.0 are in the integration notes, section
Release 3.1: new timing models, shift models beside the functional ones, a
SPEF from another extraction, and a ``bus_in`` with less hold in hand; the
pins do not change.

Report excerpts
---------------

From the logs of run ``release-3.1`` (the views' table with its tabs as spaces) (the picture of its routed layout is
``runs/final_routed.png``)::

    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    surplus: 160 delay cells judged, 52 taken out, 108 kept; 46 nets merged
    delay cells 573
    hold buffers 573 (bound 1000)
    hold buffers on bus_in (in) 320 (bound 320)
    spread 20.6 ps (bound 100.0 ps)
    func  setup  ring  output  ring_clk  2173.0  0.0  2170.5  -2.5  -5.8/+5.8  PASS
    func  hold   bus   input   clk       22.6    0.0  22.1    -0.4  -5.0/+5.0  PASS
    model_vs_flat: PASS
    worst group mean -2.0 ps (limit 5.0 ps), worst sink -5.7 ps (limit 8.0 ps) PASS
    eco1     u_threads.done_leaf*         slack   411.8 ps at u_threads.done_leaf$_DFF_P_/QN, the class costs 212 ps: PASS
    eco2     u_threads.fill_key*          slack   380.2 ps at u_threads.fill_key[26]$_DFF_P_/QN, the class costs 305 ps: PASS
    BOUND virus: cells 16.09 mW, at most 17.20 mW, PASS
    BOUND mixed: cells 13.58 mW, at most 15.55 mW, PASS
    manifest: 13 views in build/handoff/MANIFEST.tsv

and from its ``--release`` run::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels

Not run or not checked
----------------------

- The sign-off's mutant check still names mutants 4 and 21 as survivors,
  since its own proofs of them are undecided; the project's proofs
  (``make check-mutant-proofs``) show that neither changes an output.
- The timing models' comparison takes each port group's worst path, not each
  port (review R49).
- The 14 ps of setup slack that release 3.1 gives up against 3.0 at SS was
  not traced to its paths; it stays above the 20 ps margin.
