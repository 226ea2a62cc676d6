Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 85% and 70% of them.

.. list-table::
   :header-rows: 1

   * - bench
     - all (of 30)
     - control (of 20)
   * - ten runs, 16 threads (commit 5c9a5ba)
     - 24
     - 17
   * - ten runs, 19 threads (commit 9f14474)
     - 23
     - 16
   * - twelve runs with ``walks`` and ``round_edge``, 18 threads
     - 26
     - 20
   * - twelve runs, with walks offered together in ``miss``, postings timed
       from the measured round end in ``round_edge`` and the flush bounds and
       near-edge falls in ``ring_reset``, 18 threads
     - 28
     - 20
   * - twelve runs, with the first hit after a ring reset in ``ring_reset``
       and grant order groups in ``miss``, 18 threads
     - 29
     - 20
   * - release 3.1: twelve runs, with repeats of stopped walks and thread
       groups at the level limit in ``errors`` and the mixed stream at half
       hits, 18 threads, gated RTL
     - 28
     - 20

The fourth row is the bench of commit 23f5956, at the default seed, first with
``signoff run signoff/rlu_slice.toml --only mutants`` and then in the whole
sign-off of run ``spares-record``. The draw is the same as in the row before.
The runs that catch each mutant are listed in the run's
``mutants/mutants.csv``.

The last row is the bench of commit e8f5b27, run with
``signoff run signoff/rlu_slice.toml --only mutants,coverage --out build/so_mut``
at the default seed. The draw comes from the present RTL, which holds the
reserved-code fill rule. The same command on commit 247453a, whose bench had
the first-hit check of commit b401b93 but no grant order groups, caught 28 and
20 with the two survivors below. Both runs covered 100% of the lines (508 of
508) and 99.1% of the branches (226 of 228). The two branches not reached are
the else arms at line 43 of ``rlu_root_table.sv`` and line 157 of
``rlu_threads.sv``.

The survivors of the ten-run bench sat in the root table's stride match, the
sweeper's pending entry writes and way compare, a thread's window shift, its
generation load and its leaf flag, and one bank arbiter's priority mask. Two
runs answer them:

- ``+test=walks`` writes all 2,048 nodes and every root entry with every
  stride, keeps all threads busy on walks of five or more reads and reaches
  each walk error.
- ``+test=round_edge`` plays the protocol model's counterexamples: an
  invalidation posted in each cycle around the end of a sweeper round, over
  all four ways of a set, and four postings while misses walk a chain that is
  being switched.

Two mutants kept one thread from ever being loaded (a bit of one thread's
state compare inverted or stuck). The slice then carries one walk fewer than
``THREADS``, which the specification does not allow. ``+test=miss`` now ends
with 19 first-time misses of an eight-read chain offered back to back to an
empty slice, with each level's node in its own bank. With 18 threads the
results leave one cycle apart and the nineteenth 34 cycles after the first.
In a copy of the RTL with thread 15 never loaded, the run failed with::

   walk 18 of 19 offered together left 18 cycles after walk 17, so fewer than 18 walks were in flight

Both mutants are now caught by ``+test=miss``.

The first round-edge trials post their invalidations after key delays that
were tuned to the present pipeline. Shifting those delays by 9 to 16 cycles
let the sweeper's way-compare mutant (a bit of way 2's prefix compare
inverted) pass the old trials, while the other mutants that only
``round_edge`` caught stayed caught for shifts of -40 to +40 cycles. The run
now also measures the end of a round from the ports: an invalidation that
matches nothing opens a round on an idle slice, and its acknowledge gives the
time from its sample to the round end. Each of 84 trials opens such a round
again and samples a /21 over four cached ways of one set a given lead before
that time, for leads of 0 to 40 cycles in steps of 2, with zero to three
extra lookups in the round to move its end against the ring slots. After the
/21's acknowledge each of the four keys must walk. In a probe of the present
RTL the postings fell at every cycle from 7 before to 4 after the round end,
and at most cycles from 17 before to 29 after. With the old delays shifted by
12 cycles, the way-compare mutant still failed in the new trials::

   key 660 alone hit 5 cycles after it was taken, though an acknowledged invalidation covers its cache entry

Since the trials follow the measured round end, a change of the pipeline
moves the postings with it. The posting itself is still sampled in ring
slots, so a lead maps to the cycle offset through the phase of the two clocks.

The ten-run bench also left a stuck bit in one bank arbiter's priority mask,
which lets one thread jump ahead once after another's grant. No thread
starves, and results, order and throughput hardly move. The specification
then fixed no grant order, so we found no port-level test for it.

Survivors of the present draw
-----------------------------

The draw on commit 247453a left two survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - 7
     - bit 17 of bank 7's ``u_grant_before`` stuck at 1 (``level[89]`` of
       ``rlu_prefix_or``)
     - caught by the grant order groups of ``+test=miss``
   * - 12
     - ``read_valid`` of walker lane 5 without its reset
     - equivalent under every core reset, still a survivor

Mutant 7 sets bit 17 of bank 7's priority mask after every used grant, so it
shows only when thread 17 is granted bank 7 and then asks for it again next to
another thread. The specification now gives the grant order of every bank
arbiter and of the completion arbiter as a table (Bank arbitration), so the
bench can hold the slice to it at the ports. ``+test=miss`` now ends with 54
groups of 18 walks, each offered back to back to an empty slice, so that walk
t takes thread t. The walks read a lattice of four arrays of eight nodes, and
each key picks the bank of each of its four reads. The case generator models
the thread loop and both arbiters by the table and writes for each key the
cycles between its result and the one before. It keeps a group only when the
group tells apart a stuck mask bit that no earlier group did. Together the
groups tell apart, in the model, every stuck bit of the nine arbiters except
bit 0 at 0, which is always 0, and the completion arbiter's bit 17 at 1, which
no group of this shape shows. All 918 spacings match the RTL. With mutant 7
the run fails with::

   grant order group 44: key 3006 delivered 5 cycles after key 3005, expected 1 from the grant order of the bank and completion arbiters

Scratch copies of the RTL with bank 3's mask bit 5 stuck at 1 and at 0 failed
first in groups 9 and 8.

The table itself is asserted on internal signals by
``tests/internal/rlu_tb_internal.sv``, which wraps the bench. In every cycle
after the first core reset it checks the used grant and ``priority_mask`` of
the eight bank arbiters and the completion arbiter, and for every wait it
checks fairness and w <= K + R <= 2K + 1. ``make check-internal`` runs all
twelve runs with it in the simulator, and all twelve also pass with it in
Verilator. ``+test=miss`` checks 12,840 bank grants and 3,191 completion
grants. These checks stay outside the sign-off. The bench may not reach inside
the slice, and the design check fails both a hierarchical reference and a
bind. We also tried the wrapper as an ``[[extra_bench]]`` with the command
above, and the mutant group could not build it::

   Can't find definition of 'u_bank_sched' in dotted scope/variable: 'tb.dut.u_bank_sched'

The mutant runs replace the slice by a flattened netlist in which only the
macros and clock gates keep their names. On a scratch copy with mutant 7, six
of the twelve wrapped runs failed, for instance::

   bank 7 priority mask in cycle 1763 holds thread 17, expected no thread after the last grant to thread 17
   bank 7 grant order in cycle 2244: granted thread 17, expected thread 0 (requesting threads 0 17, last grant to thread 17)

With bank 3's bit 5 stuck at 0, ``+test=round_edge`` also broke both rules::

   bank 3 fairness in cycle 672: thread 4 granted a second time while thread 5 has waited since cycle 662
   bank 3 wait bound in cycle 679: thread 5 waited w = 17 cycles from cycle 662, over K + R = 11 + 0 or 2K + 1 (other requesters: threads 0 1 2 3 4 6 7 8 9 10 11)

Mutant 12 drops the reset of ``read_valid``, which is loaded from
``bank_read`` in every cycle. ``bank_read`` is cleared at the first edge of a
core reset, so ``read_valid`` is 0 from the second. Every fall of ``rst_n``
holds the internal reset for at least two edges, because the synchronizer's
second flop is cleared asynchronously, rises only at the second edge after
``rst_n`` rises, and passes that on through two plain flops. The lane is
therefore empty at every release, and no input sequence tells the mutant
apart. Sign-off still counts it as a survivor.

All-miss floor
--------------

The all-miss figure is now held to a floor from its own measured waits
(Miss throughput). In the window of ``bench_miss_keys_per_cycle`` the internal
checks count P = 1,600 loads in C = 1,765 cycles, W_ready = 1,541 and
W_done = 1,428, so W_mean = 1.856 and the floor is
0.99 x 18 / (4 x 4 + 2 + 1.856) = 0.897 against the figure of 0.907. They also
require ``miss_valid`` high and no IDLE thread left unloaded in every cycle of
the window. A scratch copy with thread 15 never loaded failed both::

   all-miss window: an IDLE thread not loaded in 1843 of 1843 cycles, first in cycle 2204 (thread 15)
   all-miss window: 0.868 keys a cycle, under the floor of 0.909 for 18 threads with W_mean = 1.598

This check also runs only in ``make check-internal``. The sign-off bench still
catches a lost thread with the walks offered together, and now also with the
grant order groups, which need all 18 threads.

First hit after a ring reset
----------------------------

The bench of the last row also holds ``+test=ring_reset`` to the first hit
after a ring reset (commit b401b93). A key taken during a flush must not be
answered from the cache, and a key cached before the reset must walk alone to
its new result and then hit on it alone in exactly the hit latency. In this
draw no mutant names ``+test=ring_reset`` as the run that caught it in
``mutants.csv``.

Release 3.0
-----------

Release 3.0 gates every register group that holds its value, and the bench is
locked as ECO 2's patch left it, so it was not changed. The sign-off's draw on
the gated RTL (runs ``respin3-record`` and ``respin4-record``, and the same draw in
``signoff run signoff/rlu_slice.toml --only mutants`` on commit 1dfd0e4)
caught 28 of 30 mutants and 20 of 20 in control logic, above the bars of 85%
and 70%. Among the caught ones are a bank arbiter's inverted gate enable
(``+test=miss``) and the ring stop's inverted reset term (``+test=ring``).
Two survive:

- Mutant 4 holds ``u_threads.done_leaf`` at 1, so a walk that stops without
  reaching a leaf (no route, a stride past the key's end or the level limit)
  is filled into the cache. A repeat of that key then hits and returns the
  same result value, only sooner. A run that repeats a key whose walk
  stopped, alone, and requires it to walk again, answered later than the hit
  latency, would catch it.
- Mutant 21 inverts bit 1 of thread 10's level count, so that thread's walks
  judge the level limit two levels off. No run sends a walk to the level
  limit in every thread context. Walks that reach the limit in each of the 18
  threads would catch it.

Neither survivor is a gate's enable, and no enable was drawn. A scratch
probe forced each new enable of the lookup, sweeper, bank scheduler and
walker units to 1 and compared every port cycle by cycle with the RTL on all
12 runs: the miss queue, sweeper entry, flush, visited and clearing gates
change the ports, and the bench fails. The K1, K2, K3 and bypass gates, the
bank rows, words, threads and windows and the walker stages hold data that is
read only while its valid flag is set, so forcing them open changes no port,
as forcing release 2.0's load conditions did not; such a mutant cannot be
caught at the ports. The better tests for the two survivors wait until the
bench's lock is lifted after release 3.0.

Release 3.1
-----------

Release 3.1 keeps release 3.0's RTL and lifts the bench's lock. The bench
already holds the twelve runs that the sign-off allows (a copy of
``design.json`` with a thirteenth failed the design check with
``bench/runs: 13 runs (at most 12)``), so both new runs are parts of
``+test=errors``, added after its earlier keys. Every earlier key and command
of the case is unchanged.

- Walks that stop without a leaf. Eleven keys, five at a pointer with a
  stride of 0 or over 11, three at a stride past the key's last address bit
  and three at the level limit, are each looked up alone and then repeated
  alone. The repeat must walk again, in 6 to 4n + 10 cycles, to 18'h3FFFE,
  since a walk error is never filled.
- Thread groups. Eighteen walks that read a pointer as their eighth node, and
  then eighteen that read a leaf there, are each offered back to back to an
  empty slice. The lowest idle thread takes the next miss and no walk of a
  group ends before its last key is loaded, so walk t is served by thread t.
  The bench checks that the keys of a group were taken in consecutive cycles
  and that each walk returned the walk error or its leaf, and names the
  thread.

Neither run catches mutant 4 or 21, because neither mutant changes a port:

- Mutant 4 holds ``u_threads.done_leaf`` at 1. That register feeds only the
  fill enable. A thread that stops without a leaf loads 18'h3FFFE into its
  result with the leaf flag clear, and the reserved-code rule already clears
  the fill enable for that value. The fill enable is therefore the same in
  every cycle, and the release 3.0 note above was wrong to say that the walk
  would be filled.
- Mutant 21 reads thread 10's level count with bit 1 inverted. The thread
  loads 1 and stores the value that it reads plus one, so after 1 to 8 node
  reads it reads 3, 6, 5, 4, 7, 10, 9 and 8. None is 8 before the eighth read,
  so the thread stops at the level limit exactly as the others do, and the
  note above was wrong to put its limit two levels off.

``make check-mutant-proofs`` proves both (run ``proofs31``). Each proof runs
``rlu_threads`` beside a copy with the mutant (``tests/formal/done_leaf.sed``
and ``level_count.sed``, which change every reader of the mutated register),
on the same free inputs, with ``scan_en`` held at 0 and every register
starting at zero in both. It shows by induction over 8 steps (4 ``clk``
cycles) that every output agrees in every cycle, with assertions that every
other register pair of the unit agrees, that a walk in flight has read 1 to 8
nodes, that a done thread without a leaf holds the walk error, and, for mutant
21, that the copy's count follows the sequence above. The kit's clock gate is
a latch model of our own (``tests/formal/icg_model.sv``).
The proofs took 498 s and 399 s side by side. The bad copy of
``make check-mutant-proofs-bad`` fills a walk that stops without a leaf,
which the ports see, and fails in 13 steps::

   failed assertion rlu_threads_pair.outputs_agree at rlu_threads_pair.sv:97.5-97.46 step 13

The equivalence checker, given the unit and a synthesized copy with mutant 4
in its sequential mode from reset, gave no answer in its budget of 300 s (run
``eq-done-leaf``), so the proofs use the open model checker. Both hold only
with ``scan_en`` at 0. With ``scan_en`` at 1 during a walk, which the
interface does not allow in functional operation, every walk register loads
in every cycle and mutant 21 would change the ports. The sign-off still
counts both as survivors, since its own proof of each was undecided.

Neither mutant can stand as a ``[[fault]]``. Planted by the same edits in a
scratch configuration, ``signoff run --only faults`` reported for each "no
item of bench went from pass to fail" (run ``faults-mut31``). The
configuration holds two faults beside them instead, each caught by one of
the new runs (run ``faults31``, 5 of 5 faults caught):

- ``walk_errors_filled`` leaves the leaf flag and the reserved-code rule out
  of the fill enable. The sign-off names ``+test=update`` (its reserved-code
  leaves) as the first run to fail, and ``+test=errors`` fails too::

     key 656 (0e5/01239d58) alone, a repeat of a walk that stops without a leaf at a pointer with a stride of 0 or over 11 after one read, returned 3fffe in 5 cycles, expected 3fffe from a walk of 6 to 14 cycles, since a walk error is never filled

- ``thread_10_level_bit_0_inverted`` inverts the next bit of the same count,
  so that thread 10 reads 0 at every level and walks past the level
  limit::

     thread group 1: key 687 (7a1/5571d813), walk 11 of 18 offered back to back to an empty slice and so served by thread 10, returned 20608 in 60 cycles, expected 3fffe from a walk error at the level limit, since its eighth node is a pointer

Run in the simulator on scratch copies, release 3.0's bench also fails on that
fault and on a copy whose thread 10 never stops at the limit, but only in
``+test=walks``, whose random memory happens to send a level-limit walk to
thread 10. The thread groups check every thread.

The draw on the new bench (``signoff run signoff/rlu_slice.toml --only
mutants`` with its own ``--out``, run ``mutants31``) is release 3.0's draw: 28
of 30 caught and 20 of 20 in control logic, with mutants 4 and 21 left. No
survivor is a clock gate forced open. The drawn mutants of gate enables and
test pins (1, 8, 23, 92, 93, 95, 103 and 107) are all caught. The runs cover
100% of the lines (493 of 493) and branches (194 of 194) (run ``cov31``,
sign-off groups lock, design and coverage).
