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

Records
-------

- ``trial_synthesis.rst``: cell counts by thread count, and the choice of 16 threads
- ``trial_placement.rst``: the first placement of the full design, its timing,
  density, the drop estimate and the picture
- ``thread_sizing.rst``: the instance count after the first repaired placement,
  and the change to 19, then 18 threads
- ``first_full_pass.rst``: the first run to GDS and the first whole sign-off,
  at 16 threads
- ``mutants.rst``: mutant results and the four survivors
- ``full_pass.rst``: the full pass at 18 threads, its sign-off, and the RTL
  and outline freeze
- ``final_signoff.rst``: the whole sign-off of the full pass, SIGNOFF PASS
- ``reset_flush.rst``: the ring reset flush and the synchronized reset
  assertion, the reset assertion check, and the sign-off of record
