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

The last row is the bench of commit 23f5956, at the default seed, first with
``signoff run signoff/rlu_slice.toml --only mutants`` and then in the whole
sign-off of run ``spares-record``. The draw is the same as in the row before. The runs that catch each mutant are listed in the run's
``mutants/mutants.csv``.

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

Two mutants survive, and we found no port-level test that the specification
allows to catch them:

- A stuck bit in one bank arbiter's priority mask lets one thread jump ahead
  once after another's grant. No thread starves, and results, order and
  throughput are unchanged. The specification fixes no grant order.
- A walker lane's ``read_valid`` without its reset: the register is loaded
  from a bank read that the same reset cleared one edge earlier, and a legal
  reset lasts at least three internal edges, so the lane is empty at release.

The all-miss figure was not held to a model figure for ``THREADS`` threads.
The reference model has no throughput query, and the lost-thread copy moved
the figure only from 0.907 to 0.868.
