Runs
====

Each row is one run that decided something. WNS and TNS are setup at SS with
5% OCV and 28 ps uncertainty, hold is the worst hold slack at FF, overflow is
global-route overflow in tracks, and area is the core area. A dash means the
stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1
   :widths: 16 9 16 8 8 7 8 6 9 13

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - instances
   * - trial-synthesis
     - 5c9a5ba
     - synthesis, THREADS 12 to 24
     - -
     - -
     - -
     - -
     - -
     - 11,710 cells and macros
     - 35,993 at 16 threads
   * - trial-placement
     - 5c9a5ba
     - global placement and scan stitching
     - -50.2
     - -271.9
     - -
     - -
     - -
     - 23,842 core
     - 43,797

   * - cts-16
     - 5c9a5ba, tree stage in development
     - clock tree, setup and hold repair
     - +33.9
     - 0
     - +10.0
     - -
     - -
     - 23,842 core
     - 45,946

   * - cts-19
     - ae3ecdf, tree stage in development
     - clock tree, setup and hold repair
     - +28.7
     - 0
     - +10.0
     - -
     - -
     - 23,842 core
     - 50,316

   * - full-pass
     - 115bda5
     - GDS, hand-off views, whole sign-off
     - +45.7
     - 0
     - +5.7
     - 0 (10 over adjusted capacity)
     - 0
     - 24,439 core
     - 51,160

   * - final-signoff
     - 115bda5
     - whole sign-off with ``--record`` on the full-pass layout
     - +45.7
     - 0
     - +5.7
     - 0
     - 0
     - 24,439 core
     - 51,160

   * - clean-signoff
     - 66bffa0
     - ``make signoff`` from a clean checkout, every stage and the whole sign-off
     - +45.7
     - 0
     - +5.7
     - 0
     - 0
     - 24,439 core
     - 51,160

   * - reset-flush-checks
     - ac67c15, failed
     - project checks before sign-off: scan shift tracing stopped on chain 0
       at a CKINVDCx20 rebuffer (fixed in 487b327)
     - +50.2 (flow)
     - 0
     - +10.8 (flow)
     - 0 (29 over adjusted capacity)
     - 0
     - 24,439 core
     - 50,563

   * - ci-ab1e7cb
     - ab1e7cb, failed
     - ``.ci/run`` on a clean clone: the floorplan check's chain tracing
       stopped at the same rebuffer (fixed in b10a696)
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - reset-flush
     - ac67c15 (RTL), signed off at 487b327
     - GDS, hand-off views, whole sign-off with ``--record``
     - +61.3
     - 0
     - +8.3
     - 0 (29 over adjusted capacity)
     - 0
     - 24,439 core
     - 50,563

   * - clean-reset-flush
     - b10a696
     - ``make signoff`` from a clean checkout, every stage and the whole sign-off
     - +61.3
     - 0
     - +8.3
     - 0
     - 0
     - 24,439 core
     - 50,563

   * - spares-tree-sinks
     - uncommitted, before a01faf0, dropped
     - GDS with spare flops as tree sinks: the tree spread ``clk``'s
       registers over 65.8 ps (58.3 before) and hold repair grew by 372
       buffers at the tree stage
     - +42.0 (flow)
     - 0
     - +10.5 (flow)
     - 0 (20 over adjusted capacity)
     - 0
     - 24,439 core
     - 51,780

   * - spares-slew
     - uncommitted, before a01faf0, failed
     - tree stage: a hold repair delay cell drove three cache way pins at
       362.9 ps slew against 320 (slew repaired after hold repair since)
     - +32.6 (tree stage)
     - 0
     - +10.0 (tree stage)
     - -
     - -
     - 24,439 core
     - 49,779

   * - spares-names
     - uncommitted, before a01faf0, failed
     - GDS, then sign-off's structure and crossings checks: its netlist reader
       refused a tie net named like its tie cell (renamed in a01faf0)
     - +35.5 (flow)
     - 0
     - +9.6 (flow)
     - 0 (23 over adjusted capacity)
     - 0
     - 24,439 core
     - 51,370

   * - spares
     - ab8b0fb, failed record only
     - GDS, hand-off views, whole sign-off with ``--release``: 28 checks
       passed, the record failed on the wire length (+2.6%)
     - +51.1
     - 0
     - +10.0
     - 0 (24 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,672

   * - spares-record
     - b0fdd9c
     - whole sign-off with ``--record`` on the layout of run ``spares``
     - +51.1
     - 0
     - +10.0
     - 0 (24 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,672

   * - ci-559f953
     - 559f953
     - ``.ci/run`` on a clean clone: ``make test``, the protocol models, the
       flow through global placement, the placed netlist's equivalence, the
       early run and the floorplan check, passed in 14 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - release-1.0
     - 559f953
     - ``make signoff`` from a fresh clone with ``build/`` empty (SIGNOFF PASS,
       the record compared), then the whole sign-off with ``--release``
     - +51.1
     - 0
     - +10.0
     - 0 (24 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,672

   * - eco1-metal
     - 52b5701, failed
     - ECO 1 on spare cells alone at three places, routed with no violation:
       setup missed at each (``make eco1-metal``)
     - -428.3 at the leaf flag, -261.2 at the write enables, -892.8 at the
       register inputs
     - -
     - +10.9
     - 0
     - 0
     - 24,439 core
     - 49,672

   * - eco1-first
     - 52b5701, failed
     - ECO 1 with six added cells, whole sign-off: equivalence and RTL
       checks failed on ``done_leaf``, the mutant check stopped with a tool
       error
     - +51.1
     - 0
     - +10.0
     - 0
     - 0
     - 24,439 core
     - 49,678

   * - eco1
     - f30947c
     - ECO 1 with the leaf flag's hold path kept, whole sign-off with
       ``--record``: SIGNOFF PASS, one control mutant survived
     - +51.3
     - 0
     - +10.0
     - 0
     - 0
     - 24,439 core
     - 49,678

   * - eco1-record
     - 66380ec
     - the same layout with the bench's swept-set case, whole sign-off with
       ``--record``: SIGNOFF PASS
     - +51.3
     - 0
     - +10.0
     - 0
     - 0
     - 24,439 core
     - 49,678

   * - release-1.1
     - ae380c0
     - ``make signoff`` from a fresh clone with ``build/`` empty: release 1.0
       and the ECO level each SIGNOFF PASS with the record compared, then the
       ECO level's whole sign-off with ``--release``
     - +51.3
     - 0
     - +10.0
     - 0
     - 0
     - 24,439 core
     - 49,678

   * - eco1-power
     - c628045
     - ``make eco1-power-rule`` on the build of run ``release-1.1``: power by
       the 4 mW rule on the ECO level, 52.14 mW virus and 44.26 mW mixed, as
       in release 1.0 to within 0.01 mW
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - 49,678

   * - ci-ae380c0
     - ae380c0
     - ``.ci/run`` on a clean clone: ``make test`` with the ECO level's bench
       and its bad designs, the protocol models with the ECO's message model,
       the flow through global placement and the early runs, passed in 19
       minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - ci-d7916e2
     - d7916e2
     - ``.ci/run`` on a clean clone, with both patched protocol models and
       their planted faults, passed in 37 minutes beside a sign-off run
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - signoff-f07a892
     - f07a892
     - ``make signoff`` from a fresh clone with ``build/`` empty, with the
       patched pipeline model and the ECO level's power rule: release 1.0 and
       the ECO level each SIGNOFF PASS with the record compared, every report
       passed, exit status 0, 90 minutes; routed DEFs and views equal to run
       ``release-1.1``'s, the GDS's date fields aside
     - +51.3
     - 0
     - +10.0
     - 0
     - 0
     - 24,439 core
     - 49,678

   * - eco1-equiv
     - 2aac715
     - ``make eco1-equiv-final`` on the build of run ``signoff-f07a892``: the
       ECO level's routed netlist equal to the patched RTL; ``make
       eco1-equiv-final-bad``: release 1.0's routed netlist refused
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - 49,678

   * - ci-b02afbf
     - b02afbf
     - ``.ci/run`` on a clean clone with the ECO level's power rule and
       equivalence targets in place, passed in 25 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - spare-trial
     - uncommitted, before 2290a03
     - folded RTL with the first spare plan (LVT gates) through the flow to
       GDS, the flow's own timing only; the plan then went to SLVT on the
       spare budget, not on this run
     - +48.0 (flow)
     - 0
     - +11.5 (flow)
     - 0 (25 over adjusted capacity)
     - 0
     - 24,439 core
     - -

   * - spare-budget
     - cf6f606, 2290a03
     - ``make spare-budget``: a 17-input compare on two spare groups adds
       221 to 223 ps to the fill enable in LVT and 197 to 199 ps in SLVT,
       against 201 ps, so the spare gates are SLVT
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - respin-first
     - 5ca2cb8
     - ``make signoff`` on the SLVT spare plan before the pins were frozen:
       sign-off failed only its rebuilt check (0 of 4, the LEF differed from
       release 1.0's), and the model check failed on shift-mode scan outputs
       (-19.5 ps); the reports after it did not run
     - +41.4
     - 0
     - +10.8
     - 0
     - 0
     - 24,439 core
     - 49,651

   * - pins-frozen
     - fdd78b3
     - the flow from the pin stage with pins from release 1.0's LEF: the
       stage's read-back check stopped the first version on a rounded pin
       edge; then to GDS, the flow's own timing only
     - +44.6 (flow)
     - 0
     - +10.1 (flow)
     - 0 (21 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,713

   * - respin
     - 9bf0500 (layout of fdd78b3)
     - synthesis to GDS of the folded RTL with the new spare plan and release
       1.0's pins, views, project checks, whole sign-off and reports: all
       passed but the rebuilt check (release 1.0's timing models committed),
       the record (wire length -2.5%) and two reports, mended in d7d2227
     - +54.1
     - 0
     - +8.4
     - 0 (21 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,713

   * - respin-record
     - 10cb08b
     - whole sign-off with ``--record`` on the layout of run ``respin``, its
       timing models committed
     - +54.1
     - 0
     - +8.4
     - 0 (21 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,713

   * - ci-7ca3aaf
     - 7ca3aaf
     - ``.ci/run`` on a clean clone: ``make test`` with the internal checks,
       the protocol models, the flow through global placement, the placed
       netlist's equivalence, the early run and the floorplan check, passed in
       22 minutes beside the release run
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - release-2.0
     - 7ca3aaf
     - ``make signoff`` from a fresh clone with ``build/`` empty (SIGNOFF PASS,
       the record compared, 42 minutes), then the whole sign-off with
       ``--release`` (SIGNOFF PASS, 30 checks, 23 minutes)
     - +54.1
     - 0
     - +8.4
     - 0 (21 over adjusted capacity)
     - 0
     - 24,439 core
     - 49,713

   * - eco2-first
     - before 1ad4f38
     - ECO 2 on release 2.0's database, true polarity from the nearest of each
       flop's own inverters, routed on M2 to M6; failed: setup on the fill
       path, and every net on M7 moved
     - -21.6
     - -
     - +10.1
     - -
     - 0
     - 24,439 core
     - 49,713

   * - eco2-m6
     - before 1ad4f38
     - the strongest of each flop's inverters, a spare inverter for bit 30,
       still routed on M2 to M6; failed: 2,972 nets changed wiring, V6 and M7
       among the layers
     - +14.8
     - -
     - +9.4
     - -
     - 0
     - 24,439 core
     - 49,713

   * - eco2-taps
     - before 1ad4f38
     - the same on the flow's layers, M2 to M7: 67 nets changed or added, 38
       of them neighbours of the flops' long inverter nets
     - +44.6
     - 0
     - +10.1
     - -
     - 0
     - 24,439 core
     - 49,713

   * - eco2
     - efa660f
     - ECO 2 as made: a spare inverter for every bit, 16 spares of six groups,
       49 nets rerouted; its paths, prediction, layers and power
     - +44.6
     - 0
     - +10.1
     - -
     - 0
     - 24,439 core
     - 49,713

   * - eco2-bench
     - efa660f
     - the patched bench in sign-off's simulator with the ranges' edges in a
       13th run, ``+test=uncached``, failing on release 2.0's RTL and on each
       copy with one range left out, the copy's message model, and the
       pipeline model past its 450 s limit
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - eco2-signoff
     - efa660f
     - whole sign-off of the ECO level: SIGNOFF FAIL, the design check refused
       a 13th bench run (at most 12); every other check passed, the frozen
       check with 49 nets rerouted and no cell added, moved or resized
     - +54.1
     - 0
     - +8.4
     - -
     - 0
     - 24,439 core
     - 49,713

   * - eco2-models
     - 99c8bb4 and later
     - the copy's protocol models: the pipeline model with uncached keys at
       any time and with set 0 alone outside resets and flushes ran past
       450 s twice; with set 0's key fixed to an uncached destination,
       1,207,933 states in 98 s; 22 of the copy's planted faults caught, and
       release 2.0's flush-collision fault not caught there, since it needs
       lines in both sets
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - eco2-record
     - 99c8bb4
     - whole sign-off of the ECO level with ``--record``: SIGNOFF PASS, 31
       checks, 49 nets rerouted and no cell added, moved or resized, three
       planted faults caught
     - +54.1
     - 0
     - +8.4
     - -
     - 0
     - 24,439 core
     - 49,713

   * - eco2-bursts
     - ab441ce
     - the copy's latency run with bursts of one key a cycle inside each range
       and beside it: passes on the patched RTL, fails on a copy whose
       collision check takes the fill ahead of the range gate, and, with the
       error limit lifted, on release 2.0's RTL and each copy with one range
       left out; the copy's whole bench passes (16 items)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - hit-probe
     - ab441ce
     - ``make eco2-hit-share``, the mixed run with a count of hits at the
       cache's lookup stage: 734 of the window's 2,000 keys on release 2.0's
       RTL and case, 771 on the release 2.1 copy
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - ci-f5a4faa
     - f5a4faa
     - ``.ci/run`` on a clean clone: ``make test`` with the patched bench and
       its bad copies, the protocol models, the flow through global
       placement, the early runs of both levels and the floorplan check,
       passed in 11 minutes beside the release run
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - release-2.1
     - ab441ce
     - ``make signoff`` from a fresh clone with ``build/`` empty (release 2.0
       SIGNOFF PASS, 30 checks; the ECO level SIGNOFF PASS, 32 checks; both
       records compared; 33 minutes), then the ECO level's whole sign-off
       with ``--release`` (SIGNOFF PASS, 32 checks, 9 minutes)
     - +54.1
     - 0
     - +8.4
     - -
     - 0
     - 24,439 core
     - 49,713

   * - release-2.1-stopped
     - 68602dd
     - the first clean-clone ``make signoff`` for release 2.1, stopped after
       release 2.0's SIGNOFF PASS so that the release could carry the
       latency run's bursts; nothing of it was kept
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - signoff-9c5389d
     - 9c5389d
     - ``make signoff`` from a fresh clone after synthesis and equivalence
       moved to the general make functions: both levels SIGNOFF PASS; the
       netlists, routed DEFs and every view equal to run ``release-2.1``'s,
       the two GDS files of each level equal but for 344 date records
     - +54.1
     - 0
     - +8.4
     - -
     - 0
     - 24,439 core
     - 49,713

   * - t1
     - 266e823
     - global route of the new flow on release 2.1's RTL (build/t1): macros 30 ps and bus stage 20 ps ahead, delay cells for hold alone, power recovery, ring fence; bus stage 12 ps late (targets counted ungated leaves)
     - +30.5
     - 0
     - +10.9
     - -
     - -
     - 24,439 core
     - -

   * - t2
     - 1dfd0e4
     - global route of the gated RTL; first the tree stage stopped on 3.5 ps of hold at SS; 1,442 delay cells (bus_in 589, scan 428); the netlist power run failed
     - +26.2
     - 0
     - +10.4
     - 39 tracks
     - -
     - 24,439 core
     - 39,463

   * - t3
     - 1dfd0e4
     - input delay cells and ring buffers in the fence; the tree stage's netlist proven different from the RTL (the scan reorder fault), found by a bisection
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - t4
     - 1dfd0e4
     - scan reorder mended; 1,720 delay cells (setup repair sized the input cells back); cells at global route 16.79 mW virus, 14.81 mW mixed
     - +24.7
     - 0
     - +11.4
     - -
     - -
     - 24,439 core
     - 39,097

   * - t5
     - 1dfd0e4
     - input cells kept from sizing, bus stage 45 ps ahead, spare plan whole; 1,533 delay cells
     - +25.3
     - 0
     - +11.8
     - 20 tracks
     - -
     - 24,439 core
     - 39,329

   * - t6
     - b6b3dbe
     - input cells sized by group; 1,060 delay cells at global route; routed: skew 89.5 ps and ring spread 161 ps failed
     - +38.3
     - 0
     - +11.4
     - 37 tracks
     - 0
     - 24,439 core
     - 38,473

   * - t7
     - b6b3dbe
     - scan chains in tree order, ring outputs held even, bus stage 30 ps ahead; 654 delay cells at global route, but the tap on the port's net
     - +29.7
     - 0
     - +10.0
     - -
     - -
     - 24,439 core
     - 38,826

   * - t8
     - 2e49ede
     - FIFO words as registers; routed: skew 126 ps (bus stage 94 ps ahead), failed; ring spread 25 ps
     - +41.3
     - 0
     - +9.7
     - -
     - 0
     - 24,439 core
     - -

   * - t9
     - 2e49ede
     - tap kept off the trunk; routed: skew 73 ps, 1,206 delay cells (bus_in 850)
     - +40.3
     - 0
     - +10.0
     - -
     - 0
     - 24,439 core
     - -

   * - t10
     - 2e49ede
     - HB4 cells on bus_in and the key; routed: skew 77 ps, 755 delay cells (bus_in 409)
     - +55.1
     - 0
     - +9.7
     - -
     - 0
     - 24,439 core
     - -

   * - t12
     - 2e49ede
     - bus stage 35 ps ahead: bus_in 359, but 1.7 ps inside the port-register window and 0.8 ps under the skew limit (sign-off clocks check); not kept
     - +47.1
     - 0
     - +10.0
     - -
     - 0 after one round of rerouting
     - 24,439 core
     - 38,350

   * - respin3-first
     - 7a46ef4
     - make signoff on the layout of record: sign-off failed only its rebuilt views, record and the FIFO words' crossing names; the reports failed on the cache ways' configured power (4.46 mW against 4.297 from the rates) and on five ring_clk rows of the model check, mended in 6e7a6cb and 563bc16
     - +50.7
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,599

   * - respin3-record
     - 563bc16
     - whole sign-off with --record on the layout of commit 7a46ef4, its timing models committed: SIGNOFF PASS, 30 checks
     - +50.7
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,599

   * - respin3
     - 94d864a
     - make signoff on the development build, layout unchanged since 7a46ef4: SIGNOFF PASS with the record compared (31 checks), every project check and report passed, two items open in signoff/pending
     - +50.7
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,599

   * - hit-share3
     - 94d864a
     - make hit-share: 771 of the mixed window's 2,000 keys (38.6%) hit at the lookup stage
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - ci-5b5ba0b
     - 5b5ba0b
     - ``.ci/run`` on a clean clone: ``make test`` with the internal checks, the protocol models, the flow through global placement, the placed netlist's equivalence, the early run and the floorplan check, passed in 10 minutes beside the release run
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - release-respin3
     - 5b5ba0b
     - a release candidate of run respin3's layout, replaced by respin4: ``make signoff`` from a fresh clone with ``build/`` empty (SIGNOFF PASS, the record compared, 18 minutes, exit 0), then the whole sign-off with ``--release`` (SIGNOFF PASS, 31 checks, 10 minutes)
     - +50.7
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,599

   * - respin4-record
     - 06c03d8
     - whole sign-off with --record on the layout of commit c60033d (the fill path's reserve), its timing models committed: SIGNOFF PASS, 30 checks
     - +64.6
     - 0
     - +9.8
     - -
     - 0
     - 24,439 core
     - 38,645

   * - respin4
     - fde49ca
     - make signoff on the development build: SIGNOFF PASS with the record compared (31 checks), every project check and report passed, three items open in signoff/pending
     - +64.6
     - 0
     - +9.8
     - -
     - 0
     - 24,439 core
     - 38,645

   * - release-3.0
     - 5b078a3
     - ``make signoff`` from a fresh clone with ``build/`` empty, exit 0 in 19 minutes, SIGNOFF PASS with the record compared; then the whole sign-off with ``--release``, SIGNOFF PASS, 31 checks, 11 minutes
     - +64.6
     - 0
     - +9.8
     - -
     - 0
     - 24,439 core
     - 38,645

   * - ci-4f7dae3
     - 4f7dae3
     - ``.ci/run`` on a clean clone of release 3.0's records commit: ``make test`` with the internal checks, the protocol models, the flow through global placement, the placed netlist's equivalence, the early run and the floorplan check, passed in 6 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - eco1-trial
     - uncommitted, on 1f9e63a
     - a trial of ECO 1's class on respin4's routed layout, not kept: the plan's reserved-code compare built on six spare groups by the ECO stage and routed, 306.6 ps from the clock edge to the fill logic's pin against 277.7 predicted before routing, 200.1 ps of setup slack left through it (411.7 before); with eco2-trial it retired the spare plan's delay model
     - +54.5 (flow)
     - 0
     - +10.2 (flow)
     - -
     - 0
     - 24,439 core
     - 38,645

   * - eco2-trial
     - uncommitted, on 1f9e63a
     - a trial of ECO 2's class on respin4's routed layout, not kept: release 2.1's change script (commit ab441ce) on five spare groups, routed, 268.3 ps from the clock edge to the fill logic's pin against 275.6 predicted before routing, 236.7 ps of setup slack left through it (411.7 before)
     - +54.5 (flow)
     - 0
     - +10.2 (flow)
     - -
     - 0
     - 24,439 core
     - 38,645

   * - hold-alone
     - uncommitted, on 28986b4
     - the post-route hold stage alone on respin4's routed database, the router's own extraction: 649 delay cells judged, 564 taken out, 1,110 -> 546, hold 10.2 ps with no repair needed
     - +44.9 (flow)
     - 0
     - +10.2 (flow)
     - -
     - 0
     - 24,439 core
     - 38,081

   * - h1
     - c05cea3 (then uncommitted)
     - full flow with the global-route estimate from the extraction rules and the first form of the hold stage: 571 -> 99 delay cells at global route, 83 taken out after routing, 554 in all and 320 on bus_in; whole sign-off passed but the committed models
     - +49.4
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,086

   * - ring-views
     - uncommitted, on 1f9e63a
     - the timing models against flat timing on respin4's layout with the comparison's two faults and the joint-input timing of the views fixed: every ring_clk row within 3.4 ps (runs/ring_views.rst)
     - -
     - -
     - -
     - -
     - -
     - -
     - 38,645

   * - h2
     - 141afa0
     - h1's layout again with the views' fixes: every row of both clocks within tolerance (worst -4.8 ps of 5.1)
     - +49.4
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,086

   * - rec-734d346
     - 734d346
     - make signoff from a fresh clone of h2's commit: SIGNOFF PASS with the record compared, 24 minutes, every check and report passed; replaced after the review (design review R45 to R53)
     - +49.4
     - 0
     - +9.6
     - -
     - 0
     - 24,439 core
     - 38,086

   * - h3
     - uncommitted, on 734d346
     - the hold stage on the sign-off's extraction with the router's default hold repair: 52 taken out, 400 delay cells put on 5 ends under the margin, 969 in all and 503 on bus_in; failed
     - +48.5 (flow)
     - 0
     - +10.7 (flow)
     - -
     - 0
     - 24,439 core
     - -

   * - h4
     - ff7b223
     - as h3 with only the missing ends repaired: 52 taken out, 10 nets changed by the repair, 573 delay cells and 320 on bus_in; one shift row of the models' comparison 0.1 ps outside its tolerance
     - +48.4 (flow)
     - 0
     - +10.0 (flow)
     - -
     - 0
     - 24,439 core
     - 38,122

   * - h5
     - 3c46b77
     - h4's layout with timing models of each mode: every row of both clocks within tolerance (worst -2.4 ps)
     - +48.4 (flow)
     - 0
     - +10.0 (flow)
     - -
     - 0
     - 24,439 core
     - 38,122

   * - hit-share4
     - 55cd625
     - make hit-share: the new mixed stream's window hits 998 of 2,000 keys (49.9%) at the lookup stage, release 3.0's stream (mixed_3_0) 772 (38.6%)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - bench31
     - 55cd625
     - the sign-off's bench on release 3.0's RTL with the new mixed stream and the errors run's new walks: 16 of 16 items, mixed 1.000 keys a cycle, all-miss 0.907, hit latency 5, turnaround 4
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - access-mixed4
     - 55cd625
     - SRAM accesses over the mixed window: 865 cache way writes and 3,300 bank reads on the new stream, 1,076 and 4,020 on release 3.0's
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - mutants31
     - 7c56da8
     - the sign-off's mutant draw on release 3.0's RTL with the new bench: 28 of 30, 20 of 20 in control; mutants 4 and 21 survive
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - faults31
     - 7c56da8
     - the sign-off's fault check: 5 of 5 planted faults caught, the two new ones by the errors run
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - faults-mut31
     - uncommitted, on 7c56da8
     - mutants 4 and 21 planted as faults in a scratch configuration: 0 of 2 caught, as their proofs say
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - eq-done-leaf
     - uncommitted, on 7c56da8
     - the equivalence checker on the thread unit against a copy with mutant 4: no answer within 300 s (exit 2)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - proofs31
     - 7c56da8
     - make check-mutant-proofs: mutants 4 and 21 change no output of rlu_threads, proved by induction in 498 and 399 s; the bad copy fails at step 13
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - respin5
     - 66a203f
     - ``make signoff`` from a fresh clone of 66a203f with ``build/`` empty, exit 0 in 22 minutes: the layout with the post-route hold stage, the views of each mode, every project check and report passed, SIGNOFF PASS with the record compared (31 checks), ``signoff/pending`` empty; 573 delay cells, 320 on ``bus_in``
     - +50.6
     - 0
     - +10.0
     - -
     - 0
     - 24,439 core
     - 38,122

   * - respin5-record
     - 66a203f
     - whole sign-off with --record on respin5's build, written to ``runs/signoff.csv`` in commit 9bd38cb: SIGNOFF PASS, 30 checks, 10 minutes
     - +50.6
     - 0
     - +10.0
     - -
     - 0
     - 24,439 core
     - 38,122

   * - ci-66a203f
     - 66a203f
     - ``.ci/run`` on a clean clone with 4 threads: ``make test`` with the internal checks, the protocol models, the flow through global placement, the placed netlist's equivalence, the early run and the floorplan check, passed in 7 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - release-3.1
     - 9bd38cb
     - ``make signoff`` from a fresh clone with ``build/`` empty, exit 0 in 20 minutes, SIGNOFF PASS with the record compared (31 checks), ``signoff/pending`` empty; then the whole sign-off with ``--release``, SIGNOFF PASS, 31 checks, nothing unrun, 11 minutes; the six timing models and the LEF equal to those under ``handoff/``; ``make runs-pictures`` on its build
     - +50.6
     - 0
     - +10.0
     - -
     - 0
     - 24,439 core
     - 38,122

   * - power-3-0-stream
     - 9bd38cb
     - ``make power-classes MIXED_TEST=mixed_3_0`` on release-3.1's build after its release run: the cells draw 14.27 mW under release 3.0's mixed stream, within the 15.55 mW bound, as in run respin5's build; 16.09 mW under the virus
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - 38,122

   * - ci-3108ba0
     - 3108ba0
     - ``.ci/run`` on a clean clone of release 3.1's records commit with 4 threads: ``make test`` with the internal checks, the protocol models, the flow through global placement, the placed netlist's equivalence, the early run and the floorplan check, passed in 6 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - base31
     - c6c3bd2
     - ``make signoff`` of release 3.1 in a new build folder on a replaced machine: SIGNOFF PASS with the record compared; the synthesized netlist, LEF, six timing models and both SDCs equal to release-3.1's manifest, the GDS and SPEF of the same sizes with hashes that differ by their write dates; then timed at 833 ps by path class (``make path-classes``): 301 ends miss, the walker's read stage by 54.3 ps and the hit path by 15.2 ps
     - +50.6
     - 0
     - +10.0
     - -
     - 0
     - 24,439 core
     - 38,122

   * - trace30
     - 5b078a3, 9bd38cb
     - release 3.0's layout rebuilt from its commit, a third layout of 3.0's scripts with 3.1's layout SDC, and base31, each extracted as the sign-off extracts and timed at 943 ps: +64.6, +55.8 and +50.7 ps; the 14 ps that 3.1 lost come from the hold false path of ``scan_en`` changing the tree stage's sizing and from the global route's new estimates leaving the thread clock gate paths unrepaired (``runs/speed_grade.rst``)
     - +64.6 / +50.7
     - 0
     - -
     - -
     - -
     - 24,439 core
     - -

   * - trial1200
     - 6089239
     - release 3.1's netlist laid out against the 833 ps constraints through routing, not signed off: placement repair met every end on ideal clocks (+24.9 ps), the tree stage +9.3 ps on estimates; routed, the walker's read stage is worst at +26.8 ps at 833 ps on the sign-off's extraction, the hit path +50.6 ps, SLVT 17.6%
     - +26.8 at 833
     - 0
     - +10.1
     - 30
     - 0
     - 24,439 core
     - 38,515

   * - grade1
     - 52019bf
     - ``make signoff`` of the layout implemented at 833 ps (trial1200's layout, byte for byte), both levels: every check but the clocks passed; a ``ring_clk`` leaf (a BUFx3 with five spare flops over 52 um) switched in 69.8 ps at TT against 60 on 7 pins; setup +106.1 ps at 943 and +27.0 ps at 833, cells 16.21 and 18.27 mW, sign-off power 96.06 and 108.46 mW; not kept
     - +106.1 / +27.0
     - 0
     - +10.1
     - 30
     - 0
     - 24,439 core
     - 38,515

   * - grade2
     - 70dcf7e
     - ``make signoff`` with the spare-flop leaves stepped up (a ``clk`` leaf BUFx6f to BUFx12f, the ``ring_clk`` leaf BUFx3 to BUFx4f, 82.7 ps at SS on estimates): hold buffers 605 and 320 on ``bus_in``, every one of 894 ports of the models within the tolerance (worst 3.2 ps), skew 67.3 ps at SS, SLVT 13.5%, the ECO reserve 345.1 ps at 833 ps, the ECO trials taking 178.4 and 219.5 ps; its sign-off runs were replaced by the record runs. Drop maps, the grid report and the grade's power split failed first (the feed points moved to the shared configuration file, and the banks' configured power at 833 ps read 2.151 mW against 2.140 from that period's access rates) and passed on its build after commits ea54f42 and 42d392f
     - +103.1 / +22.1
     - 0
     - +10.2
     - 31
     - 0
     - 24,439 core
     - 38,477

   * - grade2-record
     - c948b62
     - whole sign-off of level ``rlu_slice`` with --record on grade2's build, written to ``runs/signoff.csv``: SIGNOFF PASS, 30 checks, 18 minutes; cells 16.06 mW, sign-off power 95.91 mW, drop 1.95%
     - +103.1
     - 0
     - +10.2
     - 31
     - 0
     - 24,439 core
     - 38,477

   * - grade2-record-1200
     - c948b62
     - whole sign-off of level ``rlu_slice_1200`` with --record on grade2's build, the bench at 0.833 ns: SIGNOFF PASS, 30 checks, 18 minutes; cells 18.10 mW, sign-off power 108.29 mW with the macros at 4.864 and 2.151 mW, drop 2.21%
     - +22.1 at 833
     - 0
     - +10.2
     - 31
     - 0
     - 24,439 core
     - 38,477

   * - release-4.0
     - 8a5bbb9
     - ``make signoff`` from a fresh clone with ``build/`` empty, exit 0 in 63 minutes: SIGNOFF PASS at both levels with the record compared (31 checks each), every project check and report passed, ``signoff/pending`` empty; the final netlist and DEF equal to grade2's, the GDS and SPEF equal in content; ``signoff run signoff/rlu_slice.toml --release`` and ``signoff/rlu_slice_1200.toml --release`` SIGNOFF PASS, 31 checks each, nothing unrun, 19 and 25 minutes; ``make runs-pictures`` on its build; sign-off power at 833 ps 108.21 mW
     - +103.1 / +22.1
     - 0
     - +10.2
     - 31
     - 0
     - 24,439 core
     - 38,477

   * - ci-718761b
     - 718761b
     - ``.ci/run`` on a clean clone of release 4.0's records with 4 threads: ``make test`` with both levels' bench, the internal checks and the crossing bounds, the protocol models, the flow through global placement at 833 ps, the placed netlist's equivalence, the early run of both levels and the floorplan check, passed in 19 minutes beside the release run
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - ci-e2c5b50
     - e2c5b50
     - ``.ci/run`` on a clean clone of release 4.0's last records commit with 4 threads, the same steps as ci-718761b, passed in 13 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - r41
     - ef7aa36
     - ``make synth equiv handoff`` with the delivery count in the RTL, the shift constraints through the clock gates and the leaf step-up legalized (the first attempt stopped in the tree stage at DPL-0033, a stepped-up leaf buffer over a held tree buffer), then the project checks and ``make signoff-reports`` on the record runs: hold buffers 704 and 320 on ``bus_in``, 894 ports of the models within 2.2 ps, skew 75.6 ps at SS, SLVT 11.9%, the ECO reserve 348.5 ps at 833 ps, the ECO trials taking 131.3 and 161.6 ps, drop maps at 1.25 times 1.08% (943 ps) and 1.22% (833 ps); with the kit's Liberty 10,093 unconstrained shift endpoints under 4.0's shift constraints and none under 4.1's
     - +86.4 / +25.4
     - 0
     - +10.1
     - 41
     - 0
     - 24,439 core
     - 38,698

   * - r41-record
     - 44c4da6
     - whole sign-off of level ``rlu_slice`` with --record on r41's build, written to ``runs/signoff.csv``: every check passed but the design check (the bench had 13 runs, at most 12), 17 minutes; cells 16.17 mW, sign-off power 96.73 mW, drop 1.97%
     - +86.4
     - 0
     - +10.1
     - 41
     - 0
     - 24,439 core
     - 38,698

   * - r41-record-1200
     - 44c4da6
     - whole sign-off of level ``rlu_slice_1200`` with --record on r41's build, the bench at 0.833 ns: every check passed but the design check (13 bench runs), 17 minutes; cells 18.24 mW, sign-off power 109.11 mW with the macros at 5.050 and 2.137 mW, drop 2.23%
     - +25.4 at 833
     - 0
     - +10.1
     - 41
     - 0
     - 24,439 core
     - 38,698

   * - held-old
     - a455f11
     - the sign-off's bench in a clone of 44c4da6 with a455f11's bench, case files, generator and design list, and release 4.0's reorder buffer, sweeper and top (from 64a9a0a): the ``ring_reset`` run failed in its held-result cases, for the invalidation and for both ring resets, and its own part passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - r41-bench
     - a455f11
     - ``signoff run --only design,bench,gatesim`` of both levels on r41's build with the bench back at 12 runs: design 14 of 14, bench 16 of 16 and gatesim 24 of 24 at each level, the figures equal to the record runs'
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - lock-old
     - 008940f
     - ``signoff lock`` in checkouts of 8a5bbb9 (release 4.0), 9bd38cb (3.1) and 5b078a3 (3.0) with the two locked limits files beside them: LOCK PASS on 8a5bbb9; LOCK FAIL on the other two, where ``signoff/rlu_slice_1200.limits.toml`` is missing
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - release-4.1
     - 96074d3
     - ``make signoff`` from a fresh clone with ``build/`` empty, exit 0 in 35 minutes: SIGNOFF PASS at both levels with the record compared (31 checks each), every project check and report passed, ``signoff/pending`` empty; the synthesized and final netlists and the DEF equal to r41's, the GDS and SPEF equal in content; ``signoff run signoff/rlu_slice.toml --release`` and ``signoff/rlu_slice_1200.toml --release`` SIGNOFF PASS, 31 checks each, nothing unrun, 10 minutes each
     - +86.4 / +25.4
     - 0
     - +10.1
     - 41
     - 0
     - 24,439 core
     - 38,698

   * - ci-96074d3
     - 96074d3
     - ``.ci/run`` on a clean clone of the release commit with 4 threads: ``make test`` with both levels' bench, the internal checks on the twelve-run bench and the crossing bounds, the protocol models, the flow through global placement at 833 ps, the placed netlist's equivalence, the early run of both levels and the floorplan check, passed in 8 minutes beside the release run
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - ci-62c8d19
     - 62c8d19
     - ``.ci/run`` on a clean clone of release 4.1's records with 4 threads, the same steps as ci-96074d3, passed in 7 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - guard41
     - 398fe51
     - the shift constraints' stop on an empty clock gate list (6afd5e0), on r41's build: ``signoff run --only sdc,constrained,exceptions,slack`` of both levels passed with the figures of the record runs, ``make handoff`` gave models, LEF and SDCs equal to the committed ones, and on the reset assertion check's bad netlist, which has no clock gate, the constraints stopped with "shift constraints: no clock gate found"
     - +86.4 / +25.4
     - 0
     - +10.1
     - -
     - -
     - 24,439 core
     - 38,698

   * - synth-4ac79b9
     - 4ac79b9
     - synthesis and its equivalence check after the sweeper's ring-reset flush comment and a bench comment changed: ``make synth`` gave a netlist byte for byte equal to run release-4.1's (sha256 3e005df6...), and ``make equiv`` found it equivalent to the changed RTL; no layout or sign-off stage was run, since the layout's input did not change
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - ci-0538865
     - 0538865
     - ``.ci/run`` on a clean clone with 4 threads and an empty home folder, the bench's twelve runs among its steps (ring_reset with them), passed in 7 minutes
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

   * - signoff-1098495
     - 1098495
     - ``make signoff`` on a clean clone with ``build/`` empty: SIGNOFF PASS at both levels with release 4.1's figures, then the reports exited 2, since ``make check-views`` stopped in its first shift model session with "shift constraints: no clock gate found"; every other report passed
     - +86.4 / +25.4
     - 0
     - +10.1
     - -
     - -
     - 24,439 core
     - 38,698

   * - signoff-20b0625
     - 20b0625
     - ``make signoff`` on a clean clone with ``build/`` empty, after the shift constraints' gate guard was limited to netlists of kit cells (f1c055a): exit 0 in 34 minutes, SIGNOFF PASS at both levels, every project check and report passed (``model_vs_flat: PASS``, worst 2.2 ps); final DEF equal to run signoff-1098495's, netlist sha256 3e005df6..., the LEF and the six models equal to the committed ones, the four hand-off SDCs equal to run signoff-1098495's
     - +86.4 / +25.4
     - 0
     - +10.1
     - -
     - -
     - 24,439 core
     - 38,698

   * - ci-20b0625
     - 20b0625
     - ``.ci/run`` on a clean clone with 4 threads and an empty home folder, check-views-committed (eight model sessions) and its two bad inputs among its steps, passed in 11 minutes beside run signoff-20b0625
     - -
     - -
     - -
     - -
     - -
     - 24,439 core
     - -

Records
-------

- ``trial_synthesis.rst``: cell counts by thread count, and the choice of 16 threads
- ``trial_placement.rst``: the first placement of the full design, its timing,
  density, the drop estimate and the picture
- ``thread_sizing.rst``: the instance count after the first repaired placement,
  and the change to 19, then 18 threads
- ``first_full_pass.rst``: the first run to GDS and the first whole sign-off,
  at 16 threads
- ``mutants.rst``: mutant results and the survivors
- ``full_pass.rst``: the full pass at 18 threads, its sign-off, and the RTL
  and outline freeze
- ``final_signoff.rst``: the whole sign-off of the full pass, SIGNOFF PASS
- ``reset_flush.rst``: the ring reset flush and the synchronized reset
  assertion, the reset assertion check, and its sign-off
- ``spares.rst``: the spare cells, the scan chains in clock-leaf order, hold
  buffers by path class, the worst paths and the congestion, and the sign-off
  of record
- ``ir_signoff.rst``: the static IR sign-off under the power virus, for chip
  integration
- ``release_1_0.rst``: the release note, with the views and every check's
  verdict in the clean-checkout release run
- ``eco1.rst``: ECO 1 of release 1.1, its trials on the spare cells, the
  ECO as made, its paths, nets and layers, and its sign-off
- ``release_1_1.rst``: the release note of 1.1, with the views and every
  check's verdict in the clean-checkout release run
- ``respin.rst``: release 2.0, the full-layer respin: the fold of ECO 1, the
  spare plan, the frozen pins, the bench's new checks, its figures beside
  1.0's and 1.1's, and the power by class of cell
- ``release_2_0.rst``: the release note of 2.0, with the views and every
  check's verdict in the clean-checkout release run
- ``eco2.rst``: ECO 2 of release 2.1 in metal: the change, the spares used
  and left, the predicted and measured delay, the paths, nets and layers,
  the trials and its sign-off
- ``release_2_1.rst``: the release note of 2.1, with the views and every
  check's verdict in the clean-checkout release run
- ``power_recovery.rst``: release 3.0, the power and area recovery: the
  register clock power by unit and the clock gates, the hold buffers' causes,
  the clock plan, the ring outputs, the trials and the figures by class
- ``release_3_0.rst``: the release note of 3.0, with its figures beside 2.0's
  and the clean-checkout release run
- ``ring_views.rst``: the timing models against flat timing on ``ring_clk``,
  the three causes of the difference and the models written again
- ``mixed_stream.rst``: release 3.1's mixed stream, which hits half the time,
  its measurement and release 3.0's stream beside it
- ``hold_repair.rst``: release 3.1's post-route hold stage: the estimate
  against the extraction before and after, the delay cells by class before
  and after, and the trials, the failed ones included
- ``release_3_1.rst``: the release note of 3.1, with its figures beside 3.0's
  and the clean-checkout release run
- ``speed_grade.rst``: release 4.0's 1.2 GHz grade: the trial of release 3.1's
  netlist at 833 ps, the paths by class before and after, the levers and the
  trace of release 3.1's setup loss against 3.0
- ``release_4_0.rst``: the release note of 4.0, with the figures of both
  levels beside 3.1's and the clean-checkout release run
- ``release_4_1.rst``: the release note of 4.1: the delivery count behind
  the acknowledges and the flush, shift timing through the clock gates, the
  virus that fills on every miss, the figures of both levels beside 4.0's and
  the clean-checkout release run
