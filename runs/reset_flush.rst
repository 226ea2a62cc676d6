Ring reset flush and synchronized reset assertion
=================================================

Run ``reset-flush`` rebuilt the block from the RTL of commit ac67c15 and
signed it off at commit 487b327. Two cases of the second review reading
changed the RTL (R15 and R16 in the design review):

- A ring reset alone left every cached route in place while the root table
  was cleared. The sweeper now runs a flush from the ring reset on: every key
  misses, the generation moves on once, all 128 sets are cleared after the
  release, and commands wait until that is done and the older keys have left
  the reorder buffer.
- Each reset synchronizer asserted asynchronously straight into
  synchronous-reset logic and the port gates. Each now passes its output
  through two plain flops.

The outline, the floorplan, the constraints (comments aside) and every flow
setting are those of the full pass. The flow ran unchanged from synthesis to
GDS (``make gds``, 8 threads, under three minutes on this machine).

Reset assertion check
---------------------

``scripts/reset_assertion.py`` follows each reset through logic and
asynchronous clear pins. On the synthesized netlist of the previous RTL it
reported 2,935 end points that sample a reset between clock edges, among them
``key_ready``, ``res_valid`` and ``ring_out_valid``::

    rst_n: 4 flops cleared asynchronously, 1722 end points
      FAIL         output  key_ready/-
      FAIL         output  res_valid/-
    reset assertion: FAIL, 2935 failures

On this run's synthesized and routed netlists::

    rst_n: 4 flops cleared asynchronously, 4 end points
      chain        data    u_core_rst.released$_DFF_PN0_/D
      first stage  data    u_core_rst.settle$_DFF_P_/D
    flops cleared from inside: 2 flops cleared asynchronously, 2 end points
      first stage  data    u_ring_rst_core.settle$_DFF_P_/D
    reset assertion: PASS, every asynchronous clear reaches the logic through a first stage

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - full pass (115bda5)
     - this run (ac67c15)
   * - synthesized cells
     - 37,908
     - 37,920
   * - instances without fill
     - 51,160
     - 50,563
   * - setup at SS, sign-off
     - +45.7 ps
     - +61.3 ps
   * - hold, sign-off
     - +5.7 ps
     - +8.3 ps
   * - global route over adjusted capacity
     - 10 tracks
     - 29 tracks (all with free tracks)
   * - detailed route violations
     - 0
     - 0
   * - skew over all sinks, SS / TT / FF
     - 42.3 / 34.1 / 33.1 ps
     - 26.2 / 27.3 / 27.0 ps
   * - SLVT share
     - 10.8%
     - 8.2%
   * - power over the virus window, TT
     - 99.6 mW
     - 99.5 mW
   * - static drop at virus power, sign-off
     - 1.97%
     - 1.96% (2.46% at 1.25 times)
   * - project's virus map at 1.25 times, VDD / VSS
     - 1.16% / 0.84%
     - 1.22% / 0.92%

The instance count is 50,563, 3.2% over the planned 49,000. The drop figures
rest on the SRAM power rule and typical-only SRAM views, so they are
estimates, and sign-off's macro power counts the SRAMs about twice as before.

The first attempt at the project checks failed the scan shift check: timing
repair had put a ``CKINVDCx20`` rebuffer on a bus stage flop whose output also
feeds the next scan input, and the chain tracer knew only BUF, HB and INV
cells. With CKINV added as an inverting pass-through (487b327) all 7,934 scan
flops trace on their 8 chains, and the shift simulation checked 200 bits on
each with none wrong. The failing run (``reset-flush-checks``) printed::

    6910 of 7934 scan flops on 7 of 8 chains
    error chain 0: u_bus_stage_a.q[89]$_DFF_P_ reaches 0 scan inputs and 0 scan outputs

Sign-off
--------

``make synth equiv gds`` with the project checks, then
``signoff run signoff/rlu_slice.toml -j 6 --record`` (25 minutes), then
``make ir-virus``::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rlu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 26 of 30 caught over all modules and 20 of 20 in control logic,
with the same four survivors as before (``mutants.rst``). One draw fell on
the new synchronizer stages (``u_port_rst.settle`` stuck at 0) and was caught.
Coverage: 100% of lines and 99.1% of branches.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit b10a696 (which adds only the
checks' clock inverter fix and documents to 487b327) rebuilt synthesis, every
layout stage, the GDS and the hand-off views, ran the project's checks, and
ended in 33 minutes with::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its routed DEF is byte for byte the one above, and the virus map read VDD
1.22% and VSS 0.92% at 1.25 times. CI (``.ci/run``) on a clean clone of the
same commit passed in 7 minutes 53 seconds. Its first attempt, at ab1e7cb,
failed the floorplan check's chain tracing on the same CKINV rebuffer that
the scan tracer had missed, which b10a696 fixes (run ``ci-ab1e7cb``)::

    FAIL scan         chain 0: 320 flops from scan_in to scan_out net _00410_ feeds 0 scan inputs
    FAIL scan         726 scan flops in no chain
    check_floorplan: 194 checks, 3 failures
