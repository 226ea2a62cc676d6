Release 4.0
===========

Release 4.0 of Balaton-RLU is commit 8a5bbb9: release 3.1's RTL and
synthesized netlist laid out again against the constraints of a 1.2 GHz grade
and signed off on the one layout at two levels, ``rlu_slice`` at 943 ps and
``rlu_slice_1200`` at 833 ps (``runs/speed_grade.rst``). Its figures of record
are those of runs ``grade2-record`` and ``grade2-record-1200``
(``runs/signoff.csv``). Run ``release-4.0`` rebuilt everything from a fresh
clone of 8a5bbb9 with ``build/`` empty and the locked limits beside the clone,
on 8 threads:

- ``make signoff``: synthesis, the layout flow to GDS, the views, the project
  checks, the whole sign-off of both levels and the reports, in 63
  minutes. Exit status 0. SIGNOFF PASS at level ``rlu_slice`` and at level
  ``rlu_slice_1200``, 31 checks each, with the lock, the goals, the planted
  faults and the record compared (22 of 22 figures each). Every project
  check and report passed, and ``signoff/pending`` is empty.
- ``signoff run signoff/rlu_slice.toml --release`` and ``signoff run
  signoff/rlu_slice_1200.toml --release`` on that build, each with its own
  ``--out``: SIGNOFF PASS under the release bars at level ``rlu_slice``, 31
  checks, with nothing left unrun (``report.json`` marks it a release), in 19
  minutes, and at level ``rlu_slice_1200``, 31 checks, nothing unrun, in 25
  minutes. A first attempt stopped at
  once, since its ``--out`` held files of an earlier, stopped run; both
  were run again with new folders after ``make runs-pictures``.

The synthesized netlist came out equal to releases 3.0's and 3.1's byte for
byte (SHA-256 beginning 0dcf716c). The final netlist and DEF equal those of
run ``grade2`` byte for byte, and its GDS and SPEF equal ``grade2``'s in
content: the manifest's digest, which leaves out the write dates, is the same,
while the whole-file hashes differ by those dates. The LEF abstract equals
release 2.0's, and the six timing models equal those committed under
``handoff/`` from run ``grade2``. Global routing ended 31 tracks over the
adjusted capacity on 31 gcell edges, none short of real tracks, and the
detailed router left no violation. ``make runs-pictures`` on this build drew
the pictures in ``runs/``; since its drop maps rebuild the views, ``make
handoff-manifest`` was run again after it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 3.1 (943 ps)
     - release 4.0 at 943 ps
     - release 4.0 at 833 ps
   * - setup at SS / hold at FF
     - +50.6 / +10.0 ps
     - +103.1 / +10.2 ps
     - +22.1 / +10.2 ps
   * - hit path / walker's read stage at SS
     - +94.8 / +55.7 ps (run ``base31``)
     - +149.7 / +131.5 ps
     - +39.7 / +21.5 ps
   * - delay cells in all / on ``bus_in``
     - 573 / 320
     - 605 / 320
     - the same layout
   * - timing models against flat timing
     - by group, worst 2.5 ps
     - every one of 894 ports, worst 3.2 ps
     - the same models
   * - cells' power, virus / mixed stream
     - 16.09 / 13.58 mW
     - 16.06 / 13.54 mW
     - 18.10 / 15.29 mW
   * - sign-off power
     - 95.94 mW
     - 95.91 mW
     - 108.21 mW
   * - cell area with the spares
     - 5,764.2 um2
     - 5,765.8 um2
     - the same layout
   * - SLVT share / leakage at TT
     - 7.2% / 1.59 mW
     - 13.5% / 1.62 mW
     - the same layout
   * - skew over all sinks at SS / TT / FF
     - 65.3 / 58.8 / 56.7 ps
     - 67.3 / 54.8 / 49.7 ps
     - the same tree
   * - static drop at virus power (sign-off, VDD)
     - 1.95%
     - 1.95%
     - 2.21%
   * - ECO reserve from the leaf flag / result bits / key bits
     - 411.8 / 404.5 / 380.2 ps
     - 489.3 / 455.1 / 455.3 ps
     - 379.3 / 345.1 / 345.3 ps
   * - ``ring_out_data`` spread in the SS model
     - 20.6 ps
     - 41.3 ps
     - the same models
   * - mixed keys per cycle / all-miss / hit latency / level turnaround
     - 1.0 / 0.907 / 5 / 4
     - 1.0 / 0.907 / 5 / 4
     - 1.0 / 0.907 / 5 / 4
   * - mutants caught, all / control
     - 28 / 20
     - 28 / 20
     - 28 / 20

The release 4.0 figures are those of runs ``grade2``, ``grade2-record`` and
``grade2-record-1200``, which run ``release-4.0`` rebuilt.

Views
-----

``handoff/MANIFEST.tsv`` gives the size, SHA-256 and content digest of every
view of the release run: the GDS (the SRAM macros are empty cells of the kit's
abstract views), the LEF abstract (release 2.0's byte for byte), the six
timing models committed under ``handoff/``, the netlist with the scan chains
and the spare cells, the SPEF from the sign-off's extraction, the SDC of each
mode for each grade and the virus activity of each grade. The chip's changes
against release 3.1 are in the integration notes, section Release 4.0: new
timing models that serve both grades, a later clock insertion, the grade's
SDC and budgets, and the drop left above the bumps at each grade; the pins do
not change.

Report excerpts
---------------

From the logs of run ``release-4.0`` (the picture of its routed layout is
``runs/final_routed.png``)::

    spare flop leaf clknet_leaf_137_clk: BUFx6f_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, 75.3 ps
    spare flop leaf clknet_leaf_9_ring_clk: BUFx3_ASAP7_75t_R to BUFx4f_ASAP7_75t_R, 82.7 ps
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice_1200: 31 passed; not applicable: frozen, antenna, levels
    hold buffers 605 (bound 1000)
    hold buffers on bus_in (in) 320 (bound 320)
    spread 41.3 ps (bound 100.0 ps)
    func  setup  bus  input  320  clk  bus_in[18]  174.8  0.0  176.2  +1.4  -5.6/+5.6  PASS
    model_vs_flat: PASS
    eco2     u_threads.fill_key*          slack   345.3 ps at u_threads.fill_key[26]$_DFF_P_/QN, the class costs 305 ps: PASS
    eco_trial2  remap9669/A                   265.3        154.0        373.5        219.5   eco2 305
    hit          39.7  0  239.8  465.7  25.8  0.0  -25.8  1064.1  u_lookup.g_way[3].u_cache_way.u_macro/rdata_out[43] -> u_lookup.k3_result[4]$_DFF_P_/D
    walker_read  21.5  0  239.8  485.1  10.8  0.0  -24.5  1052.4  u_node_bank4.u_macro/rd_out[12] -> u_walker.g_lane[4].u_lane.return_data[9]$_DFF_P_/D
    BOUND virus: cells 18.10 mW, at most 19.47 mW, PASS
    BOUND mixed: cells 15.29 mW, at most 17.60 mW, PASS
    VDD worst drop 9.40 mV, 1.34% of 0.70 V
    manifest: 16 views in build/handoff/MANIFEST.tsv

and from the ``--release`` runs of both levels::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice_1200: 31 passed; not applicable: frozen, antenna, levels

Not run or not checked
----------------------

- The sign-off's mutant check still names mutants 4 and 21 as survivors,
  since its own proofs of them are undecided; the project's proofs
  (``make check-mutant-proofs``, run ``proofs31`` on the same RTL) show that
  neither changes an output. They were not run again.
- The internal checks and the hit share run at 943 ps only (review G5).
- The models were compared with flat timing under the 943 ps constraints
  only (review G9).
- The IR map's macro access rates are typed into its script and err high
  (review G2); the layout additions' comment on ECO 1's cost says 200 ps
  where the class counts 212 ps (review G11).
- The first bus stage stands 6.2 ps inside the sign-off's port register
  window at 833 ps (review G8).
- Placement by data flow, RTL restructuring and useful skew were not tried,
  since the first lever closed the grade.
