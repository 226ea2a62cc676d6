Mixed stream at half hits
=========================

The throughput target of 1.0 keys a cycle is set for a stream in which half
the keys hit the cache. Release 3.0's mixed stream repeated 49% of its keys,
but only 38.6% of its measuring window's keys hit at the lookup stage (771 of
2,000, run ``hit-share3``), because a repeat misses when its entry was evicted
or its fill was dropped. Release 3.1 writes a new mixed stream that hits half
of the time and keeps the old one as ``+test=mixed_3_0``.

Stream
------

The case generator now keeps a model of the keys that the cache holds for
certain. From key 64 on, each block of eight keys holds four repeats in a
random order, and each repeat takes a key that the model holds. The other
keys are first-time keys of the deep and multi-level VRFs, as before, or
returns of an invalidated key. The model holds a key when:

- its first miss was looked up at least 60 keys earlier.
- no other miss of its set was looked up from 60 keys before that miss on,
  since such a miss may choose the same way.
- its miss did not fall within 70 keys before or 40 keys after the send of an
  invalidation, whose posting would drop the fill.
- no invalidation of the stream covers it.

The five narrow invalidations are posted at the same keys as before, each over
a key that the model holds, and that key comes back 100 and 300 keys later
under the pending prefix or after its sweep. The window of keys 600 to 2,599
thus holds 1,000 repeats that the model holds and 1,000 misses.

The model leaves out one case of the interface (Requests that meet): a fill
in the cycle of a sweeper clear is dropped. Two such fills cost two of the
window's 1,000 repeats, keys 1,290 and 2,145. A scratch copy of the bench that
printed the completion stage and the cache write port showed each of their
fills beside a sweeper clear in the same cycle, and every miss of the stream
completing at most 26 cycles after its lookup stage.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - figure
     - mixed (3.1)
     - mixed_3_0
     - run
   * - window keys that hit at the lookup stage
     - 998 of 2,000 (49.9%)
     - 772 of 2,000 (38.6%)
     - ``hit-share4``
   * - keys a cycle over the window
     - 1.000 (2,000 keys in 2,000 cycles)
     - 1.000
     - ``bench31`` (3.1), ``hit-share4`` (3.0)
   * - cache way writes over the window, four ways
     - 865
     - 1,076
     - ``access-mixed4``
   * - node bank reads over the window, eight banks
     - 3,300
     - 4,020
     - ``access-mixed4``

Run ``hit-share4`` counts by key (lookup n is key n, since keys reach the
lookup stage in order), where ``hit-share3`` counted the cycles from the
window's first to its last key. Release 3.0's stream gives 771 by cycles and
772 by key.

``make check-hit-share`` runs the mixed stream in the simulator with the
counter added to a copy of the bench and fails outside 48% to 52%.
``make check-hit-share-bad`` runs ``mixed_3_0`` the same way and requires
that failure, and ``make test`` runs both::

   hit share 49.9%: 998 of the window's 2000 keys (keys 600 to 2599) hit at the lookup stage, inside 48 to 52%
   check-hit-share-bad: the bad input fails as expected

``make hit-share`` prints both streams' shares without bounds. The sign-off
figure ``bench_mixed_keys_per_cycle`` now comes from the new stream, 1.000
against the target of 1.0 (run ``bench31``).

Runs
----

- ``hit-share4``: ``make hit-share``, ``make check-hit-share`` and
  ``make check-hit-share-bad``.
- ``bench31``: ``signoff run signoff/rlu_slice.toml --only bench`` with its
  own ``--out``, 16 of 16 items passed.
- ``access-mixed4``: ``make macro-access-mixed`` and
  ``make macro-access-mixed MIXED_TEST=mixed_3_0``, the counts of each SRAM
  port over the window on the RTL.

Power on the layout
-------------------

This build held no layout, so the power of the new stream was measured later
on release 3.1's layout. ``make power-rule`` and ``make power-classes`` run
the new stream as the mixed workload, and ``MIXED_TEST=mixed_3_0`` gives
release 3.0's stream under the same name. The cells' bound of 15.55 mW under
the mixed stream was set on release 3.0's stream:

- run ``respin5``: the cells draw 13.58 mW under the new stream, and the slice
  37.91 mW by the 4 mW rule (release 3.0 on its own stream: 14.70 and
  40.90 mW);
- the same build with ``MIXED_TEST=mixed_3_0``: the cells draw 14.27 mW under
  release 3.0's stream, within the bound (``make power-classes``).

The new stream walks and fills less, which lowers the figure. The gate-level
runs of the new stream passed on the synthesized netlist from three random
starts and from all ones (sign-off group ``gatesim``). The final netlist ran
it for the power reports' activity up to the window's close, where the run
stops, and the reports fail on any bench error seen up to there.
