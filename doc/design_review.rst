Balaton-RLU design review
=========================

Before design work the plan was reviewed from the customer requirements and
the plan alone, by working concrete cases through it and recomputing its
budgets. Every finding below has a failing case, and the plan was fixed as
stated before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Keys offered every cycle with one invalidation posted. No cycle was
       idle, so the sweeper forced one slot in 16 for 2,048 cycles and
       throughput fell to 0.94 keys a cycle.
     - serious
     - The sweeper compares every set read, the lookups' own included, and
       keeps a visited vector per round. Idle cycles read unvisited sets, and
       a slot is forced only after 256 cycles without progress.
     - ``+test=mixed`` posts narrow-prefix invalidations inside its measuring
       window and must still report 1.0 keys a cycle.
   * - R2
     - Tags repeat across slices and a slice addressed by hop count does not
       know its index, so an acknowledge from slice 2 could be taken for slice
       6's and old nodes freed under live walks. An acknowledge could also
       wait for ever behind a full ring.
     - serious
     - Responses leave with hop 0 and each passing slice adds one, so the
       controller reads the source. Op 3 polls a slice for an overdue
       acknowledge.
     - ``+test=ring``, with passing commands and responses in every slot.
       Own acknowledges carry hop 0, passing responses gain one, and a poll
       returns a waiting acknowledge.
   * - R3
     - A core reset alone cleared the root table, the FIFOs and the pending
       table. Every key then returned no route, and queued commands were
       never answered, so the controller lost its credits.
     - serious
     - Ring-written state is cleared only by the ring reset. The command at
       the FIFO head is popped on completion and runs again after a core
       reset. Pending entries are acknowledged when the set clear ends.
     - ``+test=core_reset`` with commands queued and invalidations pending.
       Each command is acknowledged once, and keys after the reset use the
       kept root table.
   * - R4
     - A reset of one side cleared both halves of a FIFO without a handshake.
       A command taken in that window was lost, and a Gray pointer jumping to
       0 could be read as a wrong count.
     - serious
     - Only the ring reset clears the FIFOs. Its ``clk`` copy asserts
       asynchronously and holds the ``clk`` halves clear until the ring
       side's release is seen.
     - ``+test=ring_reset`` with a ring word in every slot around both reset
       edges, and RTL assertions that each synchronized Gray pointer moves by
       at most one bit a cycle.
   * - R5
     - After a ring reset, an invalidation pending from before it retired
       with its old tag, which the restarted controller had reused, so it
       freed nodes that walks still read.
     - serious
     - Pending entries and the command in execution become silent at a ring
       reset. They still force misses and are swept, but send no
       acknowledge.
     - ``+test=ring_reset`` with an invalidation pending. No tag from before
       the reset is answered, and later commands are acknowledged.
   * - R6
     - ``key_ready``, a register with synchronous reset, was still 1 on the
       edge where ``rst_n`` fell, so a key was taken and lost. A ring word in
       the first cycles after ``rst_ring_n`` rose was dropped.
     - serious
     - ``key_ready`` and ``res_valid`` are gated by the asynchronously
       asserted synchronizer output. ``ring_out_valid`` is 0 in reset, and
       the interface forbids ring words in the 3 ring cycles after
       ``rst_ring_n`` rises.
     - ``+test=core_reset`` holds ``key_valid`` high across both edges of
       ``rst_n`` and counts keys against results. ``+test=ring_reset`` sends
       a command in the first legal ring cycle and flags an earlier word.
   * - R7
     - The bus stages had a synchronous reset, so a core reset alone zeroed
       ``bus_out`` while the packet buffer kept streaming.
     - serious
     - Bus stages, reorder buffer results and thread keys have no reset. The
       bus stages have no clock gate.
     - Every run, ``+test=core_reset`` included, checks ``bus_out`` against
       ``bus_in`` two cycles earlier.
   * - R8
     - At 4.5 mW on 281 um2 (16 W/mm2) per cache way, four ways side by side
       with the nearest bumps of one rail 50 um away gave an estimated 1.9 to
       3.1% at the cluster from M8 and M9 alone, beyond the 2.4% left for the
       whole stack.
     - serious
     - The ways are two facing pairs about 50 um apart, each by bumps of both
       rails, with dense M5 to M7 straps, 2 um M8 straps and wide M9. Clock
       buffers stay out of the pairs and the bank channels.
     - IR estimate on the placed trial floorplan with the virus power map
       before RTL freeze. Sign-off's IR check and the virus IR map at 1.25
       times on the routed design, with activity from ``+test=virus``.
   * - R9
     - A hot key arriving every cycle. Each fill met a lookup of the same
       set, which was forced to miss and filled again, so the key rarely hit
       and the set filled with copies.
     - moderate
     - A lookup that meets a write to its set in K1 ignores only the written
       way and hits on the written entry if the keys match.
     - ``+test=hotkey`` with back-pressure. After the first fill every later
       key of the flow hits.
   * - R10
     - With a fifth loop register, 14 threads give 14 / 22 = 0.64 keys a
       cycle before conflicts, and the first sizing floor allowed it.
     - moderate
     - ``THREADS`` is at least 0.65 x (4L + 2) x 1.1 (13 at L = 4, 16 at
       L = 5). An extra register goes into the completion path, not the
       loop.
     - ``+test=miss`` and the sizing record in the runs table, which states L
       and ``THREADS``.
   * - R11
     - A 12 um thread band held about 2,300 um2 of cells in 2,350 um2, and
       about 800 crossbar wires had about 850 tracks above the bank row.
     - moderate
     - Bands of 35, 22, 42 and 20 um. M6 over the banks carries signals
       between straps at the regular pitch, and the lane return word is kept
       narrow.
     - Placement density and the global-route congestion map of the first
       placed run, in the runs table.
   * - R12
     - Hold buffers at the 1,168 macro inputs (50 ps hold at every corner in
       typical-only views) and about 870 cells a thread, not 600, were
       missing from the size budget.
     - moderate
     - ``THREADS`` is set with clock, hold and repair buffers counted from
       the first placed and repaired run, and checked again at the first full
       pass. Macro inputs share buffered nets where they can.
     - The synthesized, placed and routed instance counts beside ``THREADS``
       in the runs table.
   * - R13
     - A cell ceiling of 98,000 lets a netlist of 147,000 cells (1.5 times
       the ceiling) pass sign-off's size check.
     - not adopted
     - The ceiling is twice the planned size because synthesis settings alone
       move the count by half. The 49,000 target is tracked by the project's
       own instance count.
     - The instance count in the README's targets table.
   * - R14
     - The 80 ps skew target has no goal on sign-off's skew figure.
     - not adopted
     - Sign-off's figure counts registers only, not the 16 macro clock pins,
       so a project script measures skew over all sinks at every corner.
     - The skew script in ``make signoff``, seen to fail once on a bad input.

Second reading
--------------

A second reading of the plan and the requirements, after the RTL had been
written, worked three more cases through. Each held for the plan. R15 and R16
also held for the design as then built and changed it; R17 had already been
settled in the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R15
     - Key A of VRF 7 is cached with R1 and ``rst_ring_n`` pulses alone. The
       root table clears but the cache does not, so A still returns R1 while
       other keys of VRF 7 return 18'h3FFFF. An invalidation lost in the
       command FIFO after its pointer switch leaves stale routes behind, and
       a walk begun before the reset can read rewritten nodes and still fill.
     - serious
     - A ring reset starts a flush: every lookup misses from the reset on,
       the generation moves on once, all 128 sets are cleared after the
       release, and new commands wait until that is done and every older
       key's result has been delivered at the result port.
     - ``+test=ring_reset``: after the reload without any invalidation, A
       returns the new result and never R1, and the first command after the
       release waits for the flush.
   * - R16
     - The reset synchronizers assert asynchronously straight into
       synchronous-reset logic and the port gates. A fall just before an
       edge can pop a command without pushing its acknowledge, and
       ``res_valid`` can fall inside the next stage's setup window. Static
       timing covers only the release.
     - serious
     - Each synchronizer passes its output through two plain flops, which
       drive every synchronous reset and the port gates, so the assertion is
       a timed path as well.
     - The reset assertion check on the synthesized and routed netlists, and
       ``+test=core_reset`` with resets at every offset around a command's
       completion.
   * - R17
     - A poll with tag 0 is answered empty while an invalidation with tag 0 is
       overdue. If neither an empty response nor an acknowledge defines its
       op, a controller that matches on tag takes the empty answer for the
       acknowledge and frees nodes that walks still read.
     - moderate
     - None needed in the RTL. An acknowledge carries its command's op (0 to
       2) in every slot, and an empty response alone carries op 3 with status
       2, as the interface now states in so many words.
     - ``+test=ring``: every response is checked for op against its tag, and
       a poll carrying an overdue invalidation's tag gets an empty answer
       before the real acknowledge.

Reading of the built design
---------------------------

A reading of the repository as built, from the point of view of chip
integration and without running the flow, raised nine more cases. None
changed the architecture. The design changed only in its scan order and its
spare cells, the testbench and the documents in the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R18
     - A thread context that is never loaded leaves a slice with one walk
       fewer, and the bench passed it as a legal smaller slice. Miss
       throughput scales with the thread count, so this is a defect.
     - moderate
     - The specification states that exactly ``THREADS`` walks are in
       flight while misses wait, and the interface gives the timing of
       ``THREADS`` + 1 walks offered together.
     - ``+test=miss``, which now catches both lost-thread mutants.
   * - R19
     - The round-edge run caught its mutants only with delays tuned to the
       present pipeline, so a pipeline change could let them survive.
     - minor
     - The run measures the sweeper round's end from an acknowledge and
       posts over a range of leads around it.
     - ``+test=round_edge``.
   * - R20
     - The ring-reset flush had no checked bound, the case of a sweeper
       clear and a flush clear in one cycle was not aimed at, and "close to
       an edge" had no number.
     - moderate
     - The interface gives the flush bounds as a formula, the order of the
       two clears and 0.1 ns as close to an edge.
     - ``+test=ring_reset``, with its bounds asserted, keys streamed under a
       pending invalidation through the flush, and resets 0.05 ns either
       side of an edge.
   * - R21
     - The worst paths and the 29 tracks over capacity after global routing
       were not on record.
     - minor
     - None needed in the design.
     - ``make worst-paths`` and the congestion picture, in the run record
       of the layout with spare cells.
   * - R22
     - 2,983 hold buffers, 6% of the instances, with no account of what set
       them.
     - moderate
     - Most sat on scan links between two clock tree leaves, which get
       little of the common path back. The chains are restitched in leaf
       order after the tree is built, with the hold margin at FF kept.
     - ``make hold-buffers``, in the run record of the layout with spare
       cells.
   * - R23
     - The routed picture was too small to read.
     - minor
     - Pictures at full width of the routed layout, placement density,
       clock trees, congestion and drop maps.
     - ``make runs-pictures``.
   * - R24
     - Sign-off's power figure counts each SRAM twice, and the documents
       gave no power by the rule for integration.
     - moderate
     - The README and the integration notes give the slice's power with the
       SRAMs by the 4 mW rule, for the virus and the mixed stream.
     - ``make power-rule``.
   * - R25
     - A production block carried no spare cells, so a later fix would need
       new base layers.
     - moderate
     - 64 spare groups over the core, inside the frozen outline, with timing,
       routing and sign-off closed with them. Sign-off needed no entry for
       them.
     - The floorplan check's spare group, and the whole sign-off.
   * - R26
     - The protocol models ran outside CI, so a protocol change could land
       unchecked.
     - minor
     - CI installs rumur and runs ``make model``.
     - ``.ci/run``.

ECO 1 (release 1.1)
-------------------

The change of release 1.1 and its making on the routed layout raised these
cases. The first is the reason for the change.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R27
     - The control plane parks a prefix on a leaf holding 18'h3FFFF while it
       rewrites the subtree, then writes the final leaf without an
       invalidation. A key that walked the parked leaf keeps 18'h3FFFF from
       the cache until its entry is replaced.
     - major
     - From release 1.1 a leaf holding either reserved code is answered but
       not filled, and from release 2.0 the RTL holds the rule. Release 1.0 is
       unchanged and the interface says so.
     - ``+test=update`` (both codes and an ordinary leaf, each rewritten
       without an invalidation). In release 1.1's commit it failed on release
       1.0's RTL and on the ungated copy (``make eco1-bench-bad``). The
       parked-result checks and planted faults of both protocol models
       (``make model``, ``make model-faults``).
   * - R28
     - The spare cells were to serve a later fix in metal alone, but a
       17-bit compare on them takes five levels of the kit's smallest gates,
       about 550 ps at SS, more than any of the three places where this
       rule can be made has to spare.
     - moderate
     - The compare is built from six added cells, so release 1.1 changes
       base layers. Release 2.0's spare groups hold SLVT four-input gates,
       AOI/OAI joins, inverters and a buffer, denser over the control logic,
       so that a compare of this class fits on two neighbouring groups
       (Spare cells in the specification).
     - ``make eco1-metal`` in release 1.1's commit, with the paths in
       ``runs/eco1.rst``. The floorplan check's group count per band, and
       ``make check-eco-reserve`` on each layout. The delay model that sized
       the plan was retired in release 3.1 for routed trials of both classes
       (runs ``eco1-trial`` and ``eco2-trial``).
   * - R29
     - An ECO that moves every load of a register's output also moves the
       register's own enable feedback, and so changes its next state.
     - moderate
     - The ECO moves only the loads toward the fill, and stops on a cell that
       serves both the feedback and other logic.
     - Sign-off's equivalence and RTL checks of the ECO level, in release
       1.1's commit.
   * - R30
     - Release 2.1 leaves out the fill of keys to 0.0.0.0/8, 127.0.0.0/8 and
       224.0.0.0/4. Of the mixed stream's 1,470 repeated keys, 141 go to
       those ranges, so under the rule they walk, hits fall to 1,329 of 3,000
       (44.3%) and the stream no longer holds half of its keys hitting.
     - serious
     - In the ECO's copy the case generator takes a repeat or an invalidation
       target that lands in a range from the nearest earlier key outside them,
       with every random draw unchanged, so the hot set lies outside the
       ranges.
     - ``+test=mixed`` on the patched RTL: 1,470 repeated keys (49.0%), none
       in the ranges, 1.0 keys a cycle, and the all-miss stream's 0.907
       unchanged (runs ``eco2-bench`` and ``eco2-record``). A count of hits at
       the cache's lookup stage gave 771 of the measuring window's 2,000 keys
       (38.6%), against 734 (36.7%) for release 2.0's RTL and case (run
       ``hit-probe``), so the hit share did not fall. In neither release does
       it reach half.
   * - R31
     - A lookup of a set in the cycle in which a suppressed fill would have
       written it. If the collision check still took the fill's word, the key
       in K2 would see a line that the cache does not hold and hit on a key
       that is never cached.
     - serious
     - The range gate sits on the fill enable, ahead of both the write port
       and the collision check, so a suppressed fill writes no way and takes
       no part in the check (interface, Destinations that are not cached).
     - ``+test=latency``: one key inside each range and one beside it,
       offered every cycle for 62 lookups in two VRFs, each walking eight
       nodes in eight banks. A hit among a range key's walks brings 19
       results closer than 32 cycles. The bursts failed on a copy whose
       collision check took the fill ahead of the range gate, which the run
       without them passed, and on release 2.0's RTL with the run's limit of
       ten errors lifted (run ``eco2-bursts``).
       Also sign-off's equivalence of the ECO's netlist with the patched RTL
       and the copy's pipeline protocol model (uncached keys in set 0 only).
   * - R32
     - An uncached miss advances the victim counter but writes no way, so the
       next fill of a full set takes another way than under release 2.0.
     - minor
     - None: the victim is chosen at every miss's lookup, as the interface
       states, and only the write is left out. The reference model follows
       the same counter.
     - The reference model's expectations in every run. No run checks the way
       order after an uncached miss.
   * - R33
     - A decode of the wrong width, such as 224.0.0.0/3, would also leave out
       192.0.0.0 to 223.255.255.255, and one range left out would cache its
       keys again.
     - serious
     - The bench's latency run, in its second part, looks up the first and
       last address of each range and the nearest one outside it on each
       side, twice each, in three VRFs.
     - ``+test=latency``, which fails on release 2.0's RTL and on each copy
       with one range left out (``make eco2-bench-bad``), and the three
       planted faults of the ECO level's sign-off.
   * - R34
     - A key in a range whose leaf holds a reserved code meets both no-fill
       rules. A gate that took one rule for the other would fill it.
     - minor
     - Both terms stand side by side in the fill enable.
     - ``+test=latency``: 127.0.0.0 on 18'h3FFFF and 224.0.0.0 on 18'h3FFFE
       in one VRF walk every time.
   * - R35
     - The spare budget's model put a straight wire from the driver to each
       new pin on top of a net's measured load. On ECO 2 it gave 439.7 ps to
       the fill logic against 393.8 ps routed, 11.7% high.
     - moderate
     - The model takes a spanning tree over all of a net's pins and adds only
       its growth over the old pins (Spare cells in the specification). It
       now gives 409.1 ps, 3.9% high.
     - ``make eco2-budget`` against ``make eco2-paths`` (run ``eco2``).
   * - R36
     - An ECO route limited to M2 to M6 to keep M7 made the detailed router
       take every existing net that used M7 off it: 2,972 nets changed
       wiring.
     - serious
     - The ECO routes on the flow's own layers (M2 to M7), and the sign-off's
       frozen check holds V7 to M9 and the count of rerouted nets.
     - Runs ``eco2-m6`` (failed) and ``eco2``; the frozen check and the
       nets_rerouted goal of the ECO level.

Release 3.0
-----------

The clock gating and clock plan of release 3.0 were reviewed apart from the
work on them, from the requirements and the plan alone. R37 to R42 are that
review's findings. R43 and R44 were found while the release was laid out, not in
the review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R37
     - If the sign-off's window for registers on port paths were 30 ps and
       not 47 ps, the bus input stage's lead would exceed it.
     - moderate
     - None needed. The sign-off's report gives the window as "at most
       0.04715 ns", 47.15 ps (run ``respin-record``). The stage's offset is
       reported at SS and FF.
     - The sign-off's clocks check (its port_skew items), run
       ``respin4-record``.
   * - R38
     - The exclusive ring fence kept the ``ring_out`` port buffers out, so
       every bit ran out of the fence to its buffer and back to its pin.
     - moderate
     - The port buffers join the fence's group.
     - ``make check-ring-spread``, 18.7 ps of spread at SS (run
       ``respin4``).
   * - R39
     - Moving the bus input stage's leaves under one tap could leave tree
       buffers driving nothing.
     - minor
     - The tree stage removes every buffer left without a load once the
       tap's place is chosen.
     - No check of its own. The removal is part of the tree stage.
   * - R40
     - With the macros clocked 30 ps early, the skew over all sinks, macro
       clock pins included, could pass 80 ps (43.9 ps at SS in release 2.0,
       run ``respin``).
     - moderate
     - None needed. The skew is 64.5, 55.2 and 53.7 ps
       at SS, TT and FF.
     - ``make check-clock-skew``, run ``respin4``.
   * - R41
     - The integration notes' figure for the port registers' offset from
       the mean clock arrival would go stale once the bus input stage is
       clocked early.
     - moderate
     - The integration notes give the stage's own offset (section Release
       3.0).
     - The sign-off's clocks check.
   * - R42
     - The leads are chosen at SS alone, while the hold delay they save is
       needed at FF.
     - moderate
     - None in the plan. The stage's offset after routing is on record at
       both corners, 27.1 ps ahead of the mean at SS and 12.5 ps ahead at
       FF.
     - The run record of run ``respin4``.
   * - R43
     - When a scan chain's last flop also fed logic, the scan reorder moved
       that flop's output inverter to the new last flop and so rewired the
       function.
     - serious
     - The reorder moves only the scan output's own branch (Test and clock
       gating in the specification). The routed netlists of earlier
       releases were proven equal to their RTL, so no release carried the
       fault.
     - The sign-off's equivalence check of the routed netlist, and the
       netlist power runs. A netlist run and the equivalence check of the
       tree stage's netlist found it.
   * - R44
     - Power recovery and repair left 240 ps of setup slack from the
       completion registers' leaf flag to the fill enable (368 ps in release
       2.0), where release 2.1's range compare took 305 ps, so a metal ECO
       of that class would no longer fit on the spares.
     - serious
     - The layout keeps 330 ps of setup slack on every path from the
       completion registers (a constraint of the layout alone).
     - ``make check-eco-reserve``: 411.7, 393.0 and 375.2 ps from the leaf
       flag, the result bits and the key bits against 200, 200 and 305 ps
       (run ``respin4``).

The review worked these cases through without a fault: scan shift through
the gates, every reset and ring write inside its gate's enable, a core reset
or a ring reset alone and the first cycle after it, unknown enables after
reset, ``ring_out`` cycle by cycle at the port, ``bus_out`` against the early
input stage, and the macros' early clock against hold at their outputs and
setup into them.

Release 3.1
-----------

The post-route hold stage, the global-route estimate and the timing models'
comparison of release 3.1 were reviewed apart from the work on them, from the
requirements and the changes alone, on the layout of run ``h2``. R45 to R53
are that review's findings, each shown with a run on copies of that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R45
     - The hold stage judged a delay cell by its rising delay, taken at the
       earliest corner, against the worst slack over both edges, so it
       overstated the slack left by up to 2.5 ps, more than its 2 ps guard.
       Nine of the 83 cells that it took out left less than the margin and
       guard (hold10654: 12.8 ps judged, 10.9 ps on the falling edge).
     - moderate
     - Each edge is judged on its own slack less its own delay. The stage
       extracts again after routing and repairs whatever is under the
       margin.
     - The stage's report (``12_hold.txt``), run ``h3``; the sign-off's
       hold at FF, run ``respin5-record``.
   * - R46
     - The stage's comments said that a merged net errs on the safe side.
       The router estimates such a net again, and those estimates read hold
       up to 5.1 ps (SS) and 3.5 ps (FF) better than the routed wires did on
       41 of 82 loads.
     - moderate
     - Comments and record corrected. The repair after the second extraction
       holds the margin whatever the estimate read.
     - As R45.
   * - R47
     - The router's extraction reads about 9% more wire capacitance than the
       sign-off's from the same rules (92.04 against 84.19 pF), which made
       hold up to 6.7 ps better on short paths. The stage saw 10.2 ps where
       the sign-off read 9.57 ps at FF on a load of a removed cell, so no
       repair ran. The hand-off SPEF was the router's extraction too.
     - moderate
     - The stage and the hand-off SPEF now take their parasitics from
       OpenROAD's extraction with the kit's rules and via resistances
       (``flow/extract.tcl``), whose SPEF equals the sign-off's in every
       net's capacitance (84.19 pF).
     - The stage's report against the sign-off's hold at FF, runs ``h3``
       and ``respin5-record``.
   * - R48
     - The timing models' comparison widened its tolerance by the measured
       difference in the clock port driver's delay without a bound, so an
       SS model with ten times the ``clk`` pin capacitance passed (rows 47 ps
       off, tolerance 114 ps).
     - moderate
     - The difference may widen the tolerance by 3 ps at most (0.1 ps on
       ``clk`` and 1.8 ps on ``ring_clk`` in run ``h2``); above that the
       comparison fails.
     - ``make check-views-bad``, which now also runs that model and requires
       the failure.
   * - R49
     - The comparison takes each port group's worst path, so a model with
       one output 40 ps early that is not its group's worst (``bus_out[5]``)
       passes.
     - low
     - None in this release: the check is by group, as written. Hold and
       setup of every port are timed flat by the sign-off, and the models
       are held equal to the build's.
     - Listed as not checked in ``runs/ring_views.rst``.
   * - R50
     - Flat timing in the comparison read the hand-off SPEF, the router's
       extraction, while its report called it signed-off flat timing.
       Against the sign-off's parasitics six setup rows of the models fell
       outside the tolerance, all pessimistic.
     - low
     - The hand-off SPEF is now OpenROAD's extraction (R47), so flat timing
       reads the sign-off's parasitics.
     - ``make check-views``, run ``h3``.
   * - R51
     - The estimate check judged group means alone, so a SPEF with ``clk``
       leaf nets alternately 2.5 and 0.1 times their capacitance passed with
       a sink 17.9 ps off.
     - low
     - Each sink must also lie within 8 ps (worst 4.6 ps in run ``h1``).
     - ``make check-estimate-correlation``, run ``h3``.
   * - R52
     - With ``scan_en`` free, the layout's constraints time its own paths to
       8,152 scan and clock gate enables for hold, which neither sign-off
       mode has, and repair put a delay cell on one.
     - low
     - A hold false path from ``scan_en`` in the layout's constraints, with
       its reason; setup keeps its buffer tree timed.
     - ``make hold-buffers`` (no cell on ``scan_en``), run ``h3``.
   * - R53
     - Each layout stage's record of its inputs held the layout's SDC but not
       the functional SDC that it reads, nor the sign-off's helper, so an
       edit there left the stages counted as current.
     - low
     - Both are inputs of every stage that reads the SDC.
     - ``flow/flow.mk``.

The review recomputed hold on the final layout with the sign-off's SPEFs and
constraints, one corner a session, in both modes, and found no corner broken
by a removal, the clock nets unchanged, the incremental routes clean and the
shift reference of the comparison equal to the functional one.

Release 4.0
-----------

The plan's section on the 1.2 GHz grade was reviewed from the requirements,
both grades' limits and release 3.1's figures before the work on it. S1 to S5
are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A restructured unit whose ready output falls one cycle late passes the
       equivalence check, which proves a netlist against its own RTL.
     - serious
     - Each restructured unit would be proved equal to release 3.1's RTL at
       its ports from reset by a sequential proof, seen to fail on a copy one
       cycle late. Release 4.0 restructures no RTL: the grade closed with
       release 3.1's netlist, byte for byte.
     - No proof needed in this release; the locked testbench ran at both
       periods in the sign-off (runs ``grade2-record`` and
       ``grade2-record-1200``).
   * - S2
     - The walker's read stage, not the hit path, binds at 833 ps, about
       46 ps short in the lane's logic and wire.
     - moderate
     - Both macro-launched paths are reported on their own at every layout
       stage with their split into macro, logic, wire and skew, and were
       budgeted from a trial of release 3.1's netlist at 833 ps.
     - ``make path-classes`` and each stage's ``NAME.classes.rpt``; the trial
       in ``runs/speed_grade.rst`` (runs ``base31`` and ``trial1200``).
   * - S3
     - A bus budget scaled to 455 ps could not be met by the chip, since the
       bus's wire to far neighbours does not speed up.
     - moderate
     - The bus keeps 515 ps in the grade's limits and constraints.
     - The sign-off's sdc check of level ``rlu_slice_1200``.
   * - S4
     - At the grade's power bound the drop scales to about 2.25% against
       2.4%, and the worst VDD spot is beside cache way 1.
     - moderate
     - The drop is read at the grade's own virus power, not scaled.
     - The sign-off's ir of level ``rlu_slice_1200`` and ``make
       ir-virus-1200`` at 1.25 times the 833 ps virus power.
   * - S5
     - Crossing bounds of one core period copied at 943 ps into the grade's
       constraints pass every locked limit and leave the crossings 110 ps
       loose.
     - moderate
     - The crossing bounds in both modes of the grade's constraints are
       833 ps.
     - ``make check-crossing-bounds``, which fails on the grade's
       constraints with 943 ps (``make check-crossing-bounds-bad``).

The grade as built was then reviewed apart from the work on it, from the
requirements, the specification's grade section and the changes, on the layout
of run ``grade2``, across both periods, corners and modes. G1 to G11 are that
review's findings. None makes either level's timing, hold, power or drop check
pass where it should fail.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The 1.2 GHz level's macro power was 1.06 GHz's times 943/833, but the
       ring writes the banks at 250 MHz in both grades, so a bank takes fewer
       writes a core cycle at 833 ps; the project's power rule refused 2.151
       mW against 2.140 from the rates.
     - moderate
     - The configured power is the energy per access at 833 ps at that
       period's access rates (4.866 and 2.140 mW); the specification says so.
     - ``make power-classes-1200``, whose rule checks the configuration
       against the rates (run ``grade2``).
   * - G2
     - The IR map's macro access rates are typed into its script (1.116 and
       0.476 a cycle) and predate release 3.0's fill rule, so each cache way
       draws 3.8% more than the configuration at 833 ps.
     - low
     - None in this release: the map errs high, and the sign-off's drop reads
       the configuration.
     - Listed as open in the release note.
   * - G3
     - The integration notes gave 0.43% of drop for the levels above the
       bumps from an older run; at 833 ps the sign-off's 2.21% leaves 0.19%,
       and the project's map reads lower than the sign-off without a reason
       given.
     - moderate
     - The notes give the share above the bumps for each grade and why the
       map reads lower.
     - Integration notes, section Power.
   * - G4
     - The hand-off held the virus vectors at 943 ps only.
     - moderate
     - The 833 ps run's vectors are written as ``rlu_slice_1200.virus.saif``
       among the hand-off views and listed in the manifest.
     - ``make power-classes-1200``, ``make handoff-manifest``.
   * - G5
     - CI ran the early check and the bench for level ``rlu_slice`` alone;
       the internal checks and the hit share run at 943 ps only.
     - moderate
     - ``make early`` runs both levels, and ``make test`` runs the 1.2 GHz
       level's lock, design and bench checks. The internal checks and the hit
       share stay at 943 ps; at 0.833 ns all twelve runs passed and 49.9% hit
       in a run outside the project.
     - ``.ci/run``.
   * - G6
     - The hand-off notes named release 3.1's models and release 3.0's
       manifest.
     - low
     - Both describe release 4.0.
     - ``handoff/README.rst``, ``handoff/MANIFEST.tsv``.
   * - G7
     - The specification said the 943 ps level keeps the whole 110 ps of the
       period difference; port paths gain 66 and 61 ps, since their budgets
       shrink too.
     - low
     - The text gives both gains.
     - Specification, section Repair and margin.
   * - G8
     - At 833 ps the sign-off's window for registers on port paths is 41.65
       ps, and the first bus stage stands 35.5 ps ahead, 6.2 ps inside it,
       against 11.7 ps at 943 ps; the tap's scatter between runs has reached
       10 ps.
     - low
     - None in this release: it passes at both levels. The window at 833 ps
       is given in the specification.
     - The sign-off's port skew check of level ``rlu_slice_1200``.
   * - G9
     - The models were compared with flat timing under the 943 ps constraints
       alone.
     - low
     - None in this release: the models do not depend on the period, and the
       notes say which constraints the comparison used.
     - Integration notes, section Release 4.0.
   * - G10
     - The stage records hold the thread count, so a run at another count
       rebuilds the whole layout (it did, byte for byte).
     - low
     - None: the README asks for the default thread count.
     - README, Building and testing.
   * - G11
     - Comments out of date: the 1.2 GHz shift constraints' header, the fill
       reserve's cost of ECO 1 (200 ps, now 212) in the layout additions, and
       the power reports printing 4.528 mW as 4.5 mW.
     - low
     - The header and the reports are mended; the layout additions' comment
       stays until the next layout change, since the file is an input of
       every layout stage.
     - Listed as open in the release note.

Review R49 of release 3.1 is closed in this release: ``make check-views``
compares every port, and fails on a model in which one bus bit that is not its
group's worst is 15 ps early.

Release 4.1
-----------

Release 4.0 as built had one design fault and two sign-off items that were
weaker than the requirements. H1 to H3 are those findings, each with its
failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - One key is taken and its result waits at the port with ``res_ready``
       at 0. An invalidation posted 30 cycles later is acknowledged about
       280 cycles after its sample, and after a ring reset the reload's root
       write runs and is acknowledged, both before that result is delivered.
       The sweeper took the reorder buffer's release pointer, which moves
       when a result enters ``res_data``, for the count of delivered results.
     - serious
     - The reorder buffer counts results delivered at the port (``res_valid``
       and ``res_ready`` both 1), and the sweeper compares each entry's and
       the flush's allocation point with that count.
     - The held-result cases at the end of ``+test=ring_reset``, which fail
       on release 4.0's RTL for the invalidation and for both ring resets.
       The protocol models have no output register and do not cover this
       case.
   * - H2
     - With ``scan_en`` held at 1 in shift, the timer passes no clock edge
       through a clock gate with the kit's Liberty, so the registers behind
       the 218 gates and the scan ports of their chains are untimed in shift
       (10,093 unconstrained endpoints at FF under the 1.2 GHz grade's shift
       constraints on run ``r41``'s layout).
     - moderate
     - Both grades' shift constraints hold each gate's test enable at 0 for
       timing while the scan flops keep ``scan_en`` at 1, with the reason
       beside it. The timing models take it from the constraints.
     - No check of the flow: the sign-off's timing copy of the library
       already clocks these registers (no unconstrained endpoint under the
       old constraints at FF), so its checks do not tell the two apart. A timer
       session outside the flow with the kit's Liberty found no unconstrained
       endpoint under the new constraints (run ``r41``, the release 4.1 note,
       section Shift timing through the clock gates).
   * - H3
     - 675 of the virus's 3,600 keys lie in 0.0.0.0/8, 127.0.0.0/8 and
       224.0.0.0/4: they walk but never fill, so a cache way is written 0.181
       times a cycle instead of 0.223, and the configured macro power and the
       drop at the cache ways leave that fill power out.
     - moderate
     - The virus keys walk a VRF of their own whose trie reads the same banks
       level by level, and none lies in the three ranges. The access rates,
       the macro power, both levels' power and drop and the drop maps are
       measured again.
     - The case generator, which refuses a virus key in an uncached range or
       off its slot's banks, and ``make power-rule``, which holds the
       configured macro power to the access rates measured by ``make
       macro-access``.

G2 and G11 of release 4.0 are closed in this release. The IR map's typed-in
access rates (1.116 and 0.476 a cycle) now match the virus's measured rates at
943 ps to 0.001, since every virus key fills. At 833 ps a bank is accessed
0.472 times a cycle, so the map there counts the macros 0.4% high (run
``r41``). The layout additions give ECO 1's cost as 212 ps.
