Release 4.1
===========

Release 4.1 of Balaton-RLU is commit 96074d3. It mends one fault at the ports
and two sign-off loads of release 4.0, and lays the block out again at both
grades. Its figures of record are those of runs ``r41``, ``r41-record``,
``r41-record-1200`` and ``r41-bench`` (``runs/signoff.csv``), which run
``release-4.1`` rebuilt.

Release run
-----------

Run ``release-4.1`` rebuilt everything from a fresh clone of 96074d3 with
``build/`` empty and the locked limits beside the clone, on 8 threads:

- ``make signoff``: synthesis, the layout flow to GDS, the views, the project
  checks, the whole sign-off of both levels and the reports, in 35 minutes.
  Exit status 0. SIGNOFF PASS at level ``rlu_slice`` and at level
  ``rlu_slice_1200``, 31 checks each, with the lock, the goals, the planted
  faults and the record compared (22 of 22 figures each). Coverage was 498 of
  498 lines and 197 of 197 branches, and mutants 28 of 30 and 20 of 20 at each
  level, on the twelve-run bench. Every project check and report passed, and
  ``signoff/pending`` is empty.
- ``signoff run signoff/rlu_slice.toml --release`` and ``signoff run
  signoff/rlu_slice_1200.toml --release`` on that build, each with its own
  ``--out``: SIGNOFF PASS under the release bars at both levels, 31 checks
  each with the record compared (22 of 22), nothing left unrun
  (``report.json`` marks each a release), in 10 minutes each.

The synthesized netlist (SHA-256 beginning 3e005df6), the final netlist and
the DEF equal those of run ``r41`` byte for byte, and the GDS and SPEF equal
``r41``'s in content (the manifest's digest without write dates). The LEF
abstract equals release 2.0's, and the six timing models equal those committed
under ``handoff/`` from run ``r41``. CI passed on 96074d3 beside the release
run (run ``ci-96074d3``, 8 minutes on 4 threads).

Acknowledges and the flush behind a held result
-----------------------------------------------

An invalidation retires, and a ring reset's flush ends, only when every key
taken before it has delivered its result at the port (interface, Prefix
invalidation and Flush timing). The sweeper compared the allocation point kept
at the posting, or at the ring reset, with the reorder buffer's release
pointer. That pointer moves when a result enters ``res_data``, so one result
waiting at the port with ``res_ready`` at 0 counted as delivered.

The bench's held-result cases, at the end of the ``ring_reset`` run, take one
key with ``res_ready`` held at 0 for 1,500 cycles and then post an
invalidation, or hold ``rst_ring_n`` low for 2 and then 5 ``ring_clk`` cycles
and send the reload's root write at the sixth edge after the rise. On release
4.0's RTL the run fails for each case (run ``held-old``, the bench of this
release on release 4.0's RTL in a clone)::

    BENCH FAIL 7747.300 ns test=ring_reset: invalidation 12 acknowledged before key 2325 had its result
    BENCH FAIL 9091.300 ns test=ring_reset: first command after the ring reset acknowledged before key 2327, taken before the release, was delivered
    ... key 2328 (5a3/7aa6540d) ... returned 2c253, expected 3ffff from the cleared root table, so the reload ran before the held result was delivered

The reorder buffer now also counts the results delivered at the port
(``delivered_pointer``, advanced when ``res_valid`` and ``res_ready`` are both
1), and the sweeper compares with that count. Seven flops were added. The
cases pass at 0.943 and 0.833 ns, with the acknowledge 20 to 24 cycles after
the held result's delivery (run ``r41-bench``).

The cases first stood as a thirteenth run. The sign-off allows twelve, so its
design check failed on runs ``r41-record`` and ``r41-record-1200`` (``fail
bench/runs: 13 runs (at most 12)``), and the cases were folded into
``ring_reset``. The record runs' other checks all passed, with coverage and
mutants judged on the thirteen-run bench. Run ``r41-bench`` then passed the
design, bench and gate-level checks of both levels with twelve runs.

Shift timing through the clock gates
------------------------------------

Both shift SDCs held ``scan_en`` at 1, which drives the test enable of every
clock gate. With the kit's Liberty the timer passes no rising edge through a
clock gate cell (the kit's ICG cells) whose SE is at 1, so the registers behind the gates were
not clocked in shift. The shift SDCs now hold each gate's SE pin at 0 for
timing, while the scan flops keep ``scan_en`` at 1. On run ``r41``'s layout,
with the kit's FF Liberty, the sign-off's SPEF and the 1.2 GHz grade's shift
constraints (a session of OpenROAD's timer with ``check_setup
-unconstrained_endpoints``, outside the flow):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - shift constraints
     - unconstrained endpoints
     - scan input of ``u_rob.g_entry[5].result[3]``
   * - release 4.0's
     - 10,093
     - untimed
   * - release 4.1's
     - 0
     - hold +28.6 ps

With the sign-off's own timing copy of the library, the same session found no
unconstrained endpoint under either constraints, and the scan input above is
timed under both (hold +28.6 ps). The sign-off's checks therefore do not tell
the two apart. The timing models are written under the new constraints, and
the hand-off SDCs carry them. The timer warns at each of the 218 gates
(STA-1521) that the propagated 1 differs from the constraint, as intended.

The virus fills on every miss
-----------------------------

The virus's deep-VRF keys put the bank rotation slot in the top address bits,
and three of the 16 slots gave the first octets 0x00, 0x7F and 0xEF: 675 of
its 3,600 keys walked to uncached destinations and never filled. The virus now
walks a VRF of its own whose trie has the deep trie's shape below a level-1
stride of 4. Every key reads the banks that the deep key of the same index
read, level by level, and none lies in 0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4.
The generator refuses a key off its rotation slot's banks or in those ranges.
A comparison with release 4.0's virus case files, by a script outside the
project, found the banks of all 3,600 keys equal, 4 reads each and every bank
450 times a level.

.. list-table:: Access rates over the virus window, a cycle (release 4.0: run ``grade2``; 4.1: run ``r41``, ``make macro-access``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - virus
     - cache way read
     - cache way write
     - node bank read
     - node bank write
   * - release 4.0, 943 ps
     - 0.893
     - 0.181
     - 0.446
     - 0.029
   * - release 4.1, 943 ps
     - 0.893
     - 0.223
     - 0.446
     - 0.029
   * - release 4.1, 833 ps
     - 0.892
     - 0.223
     - 0.446
     - 0.026

The configured macro power follows: 4.465 mW a cache way at 943 ps (was 4.297),
and 5.050 and 2.137 mW at 833 ps (were 4.866 and 2.140). The all-miss stream is
unchanged byte for byte and gives 0.907 keys a cycle at both periods. The
virus window starts 228 ns later (1,703.6 ns at 943 ps), since its load is 56
writes longer.

Lock
----

The testbench and its case files left the lock, which now holds the two
grades' limits alone, so the bench could change in this release. The limits
are unchanged (``signoff lock``: 0 of 2 locked files changed).

Layout
------

Run ``r41`` laid the new netlist out against the 833 ps constraints with
release 4.0's flow. The tree stage stopped at first (``DPL-0033``): a leaf
buffer stepped up for its spare flops (``clkbuf_leaf_13_ring_clk``, BUFx2 to
BUFx3) overlapped the held tree buffer ``clkbuf_3_5__f_ring_clk``. The stepped-up buffers are now legalized
with the repair's detailed placement and held again after it. Global routing
ended 41 tracks over the adjusted capacity on 41 gcell edges, all with free
tracks, and the detailed router left no violation.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 4.0 (943 / 833 ps; runs grade2, grade2-record, grade2-record-1200)
     - release 4.1 at 943 ps
     - release 4.1 at 833 ps
   * - setup at SS / hold at FF
     - +103.1 / +22.1; +10.2 ps
     - +86.4 / +10.1 ps
     - +25.4 / +10.1 ps
   * - hit path / walker's read stage at SS
     - +149.7 / +131.5; +39.7 / +21.5 ps
     - +156.3 / +143.6 ps
     - +46.3 / +33.6 ps
   * - delay cells in all / on ``bus_in``
     - 605 / 320
     - 704 / 320
     - the same layout
   * - timing models against flat timing
     - 894 ports, worst 3.2 ps
     - 894 ports, worst 2.2 ps
     - the same models
   * - cells' power, virus / mixed stream
     - 16.06 / 13.54; 18.10 / 15.29 mW
     - 16.17 / 13.62 mW
     - 18.24 / 15.39 mW
   * - sign-off power
     - 95.91; 108.21 mW
     - 96.73 mW
     - 109.11 mW
   * - cell area with the spares
     - 5,765.8 um2
     - 5,807.9 um2
     - the same layout
   * - SLVT share
     - 13.5%
     - 11.9%
     - the same layout
   * - skew over all sinks at SS / TT / FF
     - 67.3 / 54.8 / 49.7 ps
     - 75.6 / 57.4 / 52.5 ps
     - the same tree
   * - static drop at virus power (sign-off, VDD)
     - 1.95%; 2.21%
     - 1.97%
     - 2.23%
   * - drop at 1.25 times on the project's map, VDD / VSS
     - 1.19 / 1.06%; 1.34 / 1.20%
     - 1.08 / 0.93%
     - 1.22 / 1.05%
   * - ECO reserve from the leaf flag / result bits / key bits
     - 489.3 / 455.1 / 455.3; 379.3 / 345.1 / 345.3 ps
     - 488.0 / 467.5 / 458.5 ps
     - 378.0 / 357.5 / 348.5 ps
   * - ``ring_out_data`` spread in the SS model
     - 41.3 ps
     - 33.1 ps
     - the same models
   * - mixed keys per cycle / all-miss / hit latency / level turnaround
     - 1.0 / 0.907 / 5 / 4
     - 1.0 / 0.907 / 5 / 4
     - 1.0 / 0.907 / 5 / 4
   * - mutants caught, all / control
     - 28 / 20
     - 28 / 20
     - 28 / 20
   * - instances without fill
     - 38,477
     - 38,698
     - the same layout

Setup at 943 ps fell by 16.7 ps. The worst path there runs from ``res_ready``
to the reorder buffer's release pointer, whose port budget is 425 ps; the
layout is repaired against 833 ps, where the same path keeps +25.4 ps (run
``r41-record-1200``). The first bus stage's earliest register stands 37.4 ps
ahead of the mean clock arrival at SS, 4.3 ps inside the sign-off's window at
833 ps (run ``r41-record-1200``; release 4.0: 6.2 ps inside). The worst spot of the 1.25 times map moved from a macro clock
buffer between cache ways 0 and 1 to ``clkbuf_leaf_119_clk`` between ways 1
and 2. It reads lower than 4.0's although the virus draws more. The worst
spot is a different clock buffer on a new tree, and the cause was not traced
further.

After the release
-----------------

After the release commit, the guard that the timing model sessions held went
with the gate enables into the shift constraints of both levels (6afd5e0,
f1c055a). On a netlist of the kit's cells that holds no clock gate they stop
with ``shift constraints: no clock gate found in a netlist of the kit's
cells`` (``make check-shift-gates-bad``). A top that holds the block's timing
model alone, as in the model sessions of ``make check-views``, has no gate
and no kit cell, and reads them to the end without the case analysis; ``make
check-views-committed``, in ``make test``, reads every level's constraints of
both modes there on the committed models. Run ``guard41`` on r41's build
passed the sign-off's sdc, constrained, exceptions and slack checks of both
levels with the same figures, and ``make handoff`` rebuilt the committed
models and SDCs byte for byte. Run ``signoff-20b0625``, a clean clone of
20b0625 with ``build/`` empty, ran ``make signoff`` to exit 0 in 34 minutes:
SIGNOFF PASS at both levels, and every project check and report passed. Its
netlist and its LEF and timing models are byte for byte those of release 4.1,
and its sign-off figures are the README's. From its log and the models'
report::

    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS rlu_slice_1200: 31 passed; not applicable: frozen, antenna, levels
    shift   setup   scan    output  7       clk     scan_out[1]     5744.4  0.0     5742.1  -2.2    -5.2/+5.2       PASS
    shift   hold    scan_ring       input   1       ring_clk        scan_in[7]      23.2    0.0     21.8    -1.4    -6.3/+6.3       PASS
    model_vs_flat: PASS
    manifest: 16 views in build/handoff/MANIFEST.tsv
    exit 0 after 2026 s

Drawn again from that run's layout by ``make runs-pictures``, the six pictures
in ``runs/`` decode to the committed pixels (only their time and text chunks
differ), so ``runs/final_routed.png`` is that layout's too.

Run ``signoff-1098495``, a clean clone of 1098495 with its shift constraints
of 6afd5e0, gave SIGNOFF PASS at both levels and exited 2 in the reports. From
its log::

    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS rlu_slice_1200: 31 passed; not applicable: frozen, antenna, levels
    Error: rlu_slice.shift.sdc, 21 shift constraints: no clock gate found
    make[2]: *** [flow/handoff.mk:122: check-views] Error 1
    make[1]: *** [Makefile:81: signoff-reports] Error 2
    make: *** [Makefile:74: signoff] Error 1

The sweeper's comment on the ring-reset flush and one bench comment were
mended to state the delivery rule that the code holds (4ac79b9). Run
``synth-4ac79b9`` synthesized a netlist byte for byte equal to run
``release-4.1``'s, which the equivalence check found equal to the changed RTL,
so the layout and sign-off of release 4.1 stand for it; the layout picture
``runs/final_routed.png`` of run ``r41`` is that layout's. From run
``synth-4ac79b9`` (``sha256sum`` of the two netlists, the synthesized
netlist's counts, and the equivalence report's verdict field)::

    3e005df653b7afdb289cd340578a29f1593845e624ebf24068f9e4aee0f22313  build/synth/rlu_slice.v (4ac79b9)
    3e005df653b7afdb289cd340578a29f1593845e624ebf24068f9e4aee0f22313  build/synth/rlu_slice.v (release-4.1)
    cells        28066
    flops        7973
    clock_gates  218
    verdict: EQUIVALENT, exit_code 0

Report excerpts
---------------

From the logs of run ``release-4.1`` (the picture of the routed layout is
``runs/final_routed.png``, drawn from run ``r41``'s equal layout)::

    spare flop leaf clknet_leaf_13_ring_clk: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, 75.4 ps
    PASS  mutants      2 of 2 items passed, 391 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice_1200: 31 passed; not applicable: frozen, antenna, levels
    hold buffers 704 (bound 1000)
    hold buffers on bus_in (in) 320 (bound 320)
    spread 33.1 ps (bound 100.0 ps)
    model_vs_flat: PASS
    eco2     u_threads.fill_key*          slack   348.5 ps at u_threads.fill_key[31]$_DFF_P_/QN, the class costs 305 ps: PASS
    eco_trial2  remap10115/A                  228.9        211.4        373.0        161.6   eco2 305
    hit          46.3  0  239.8  494.5  16.0  0.0  -13.2  1078.7  u_lookup.g_way[0].u_cache_way.u_macro/rdata_out[29] -> u_lookup.k3_result[12]$_DFF_P_/D
    walker_read  33.6  0  239.8  497.1   5.7  0.0  -14.8  1048.2  u_node_bank0.u_macro/rd_out[12] -> u_walker.g_lane[0].u_lane.return_data[10]$_DFF_P_/D
    BOUND virus: cells 18.24 mW, at most 19.47 mW, PASS
    BOUND mixed: cells 15.39 mW, at most 17.60 mW, PASS
    VDD worst drop 8.54 mV, 1.22% of 0.70 V
    manifest: 16 views in build/handoff/MANIFEST.tsv

and from the ``--release`` runs of both levels::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rlu_slice_1200: 31 passed; not applicable: frozen, antenna, levels

Not run or not checked
----------------------

- The sign-off's mutant check still names mutants 4 and 21 as survivors,
  since its own proofs of them are undecided. The project's proofs (``make
  check-mutant-proofs``, run ``proofs31``) cover ``rlu_threads``, which is
  unchanged since release 3.1, and were not run again.
- The internal checks and the hit share run at 943 ps only, and the models
  were compared with flat timing under the 943 ps constraints only.
- The unconstrained endpoints with the kit's Liberty were counted in a timer
  session outside the flow, at FF under the 1.2 GHz grade's shift
  constraints only. No check of the flow covers them.
- The internal checks ran on the thirteen-run bench in run ``r41`` and on the
  twelve-run bench in run ``ci-96074d3``.
- The held-result cases hold a result across an idle command side. A silent
  pending invalidation across a held ring reset is not tested.
