Balaton-RLU specification
=========================

Balaton-RLU is one route lookup slice of the carrier-edge router. The chip
carries eight of them, and each holds the route tables of the VPNs assigned to
it. The slice takes one 44-bit key a cycle from the parser (12-bit VRF, 32-bit
IPv4 destination), looks it up in a four-way route cache, walks a
level-compressed, leaf-pushed trie for the misses, and returns an 18-bit
result per key in key order to the next-hop stage. A register ring at 250 MHz
writes trie nodes and root entries and posts prefix invalidations. The packet
buffer's 320-bit bus crosses the block from west to east through two pipeline
stages that we place and time.

The block is hardened flat as one level, ``rlu_slice``, in ASAP7. The core
clock ``clk`` runs at 1.06 GHz (943 ps) and the ring clock ``ring_clk`` at
250 MHz, asynchronous to it. From release 4.0 the same layout also serves a
1.2 GHz grade (833 ps), described under Speed grade 1.2 GHz. The planned size is about 49,000 instances and 12
SRAM macros.

Everything that is seen at the ports, including the word formats, the walk
rule and the ring protocol, is given in the Balaton-RLU interface. This note
describes how the slice meets it and derives the sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - value
   * - core clock
     - 943 ps at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Setup
       uncertainty 28 ps, hold uncertainty 8 ps
   * - core clock, 1.2 GHz grade
     - 833 ps on the same layout, with the same conditions, at least 10 ps of
       setup slack kept as design margin
   * - ring clock
     - 4.0 ns, asynchronous to the core clock
   * - modes
     - functional, and scan shift at 100 MHz
   * - throughput, half the keys hit
     - 1.0 keys per cycle
   * - throughput, all keys miss and need four levels
     - 0.65 keys per cycle
   * - hit latency
     - at most 6 cycles
   * - level turnaround
     - at most 5 cycles
   * - SLVT share
     - at most 32% of instances
   * - core clock skew
     - at most 80 ps
   * - outline
     - 1.6:1, wider than tall, 52% utilization at RTL freeze, then fixed
   * - routing
     - signals on M1 to M7, power only on M8 and M9
   * - static IR drop
     - at most 3% of nominal per rail at 1.25 times the virus power

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - estimate (cells, 16 threads)
   * - ``rlu_lookup``
     - Key register, cache index hash, cache read, write-collision bypass, tag
       compare and way select, pending-invalidation check, root table match,
       hit result to the reorder buffer, miss queue of 8 entries
     - 5,000
   * - ``rlu_root_table``
     - 16 entries of VRF, root base, root stride and valid, written from the
       ring
     - 1,000
   * - ``rlu_threads``
     - ``THREADS`` contexts (key, node address, bit position, level, reorder
       tag, generation snapshot, victim way), key window extraction,
       completion and cache fill
     - 9,000
   * - ``rlu_bank_sched``
     - One round-robin arbiter per bank over the ready threads with ring
       writes first, and the thread-to-bank request crossbar
     - 5,000
   * - ``rlu_walker``
     - One lane per bank that decodes the node word and forms the next node
       address or the leaf result
     - 4,000
   * - ``rlu_rob``
     - Reorder buffer of 64 entries of 18 bits, with a hit and a completion
       write port, in-order release to the result port and a count of the
       results delivered there
     - 5,000
   * - ``rlu_sweeper``
     - Pending table of 4 entries, generation counter, prefix compare on every
       set read, 128-bit visited vector, idle-slot reads, retirement
     - 4,000
   * - ``rlu_ring_stop``, ``rlu_ring_cmd``
     - Ring register stage, hop decode and acknowledge insertion on
       ``ring_clk``, command and acknowledge FIFOs of 8 across the clocks,
       command execution on ``clk``
     - 4,000
   * - ``rlu_bus_stage`` (2)
     - 320-bit stage registers, one at the west edge and one at the east edge
     - 1,500

SRAMs, clock gates and synchronizers sit behind wrappers: ``rlu_cache_way``,
``rlu_node_bank``, ``rlu_clock_gate``, ``rlu_sync`` and ``rlu_reset_sync``.
The units sum to about 38,000 cells before clock tree, hold and repair
buffers. All cell counts are estimates until the first synthesis. Measured
figures are in the runs table.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 32

   * - memory
     - macro
     - count
     - use
   * - cache way
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, one read and one bit-masked
       write port
     - 4
     - one way of the 128 sets
   * - node bank
     - ``fakeram_256x64``, 16.72 x 42.0 um, one port
     - 8
     - 256 rows of the node memory

The register file model that comes with the kit has the wrong ports and the
RAM models are stubs, so we keep our own behavioural models with the kit's pin
names. A read and a write of the same register file row in one cycle returns
an unknown word in the model, and the design never relies on it. The kit's
timing views of both macros are typical only (218 ps clock to data, 50 ps
setup and hold on every input, at every corner), so every figure below that
rests on them is an estimate.

Node addresses interleave the banks on their low three bits, so the entries
of one child array are spread over all eight banks.

Lookup pipeline
---------------

K0 is the cycle at whose end the key is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - K0
     - Key taken into the port register, reorder tag allocated.
   * - K1
     - The 7-bit index drives ``raddr_in`` of all four ways. The root table
       and the pending table compare the key.
   * - K2
     - Way data arrives. Full-key tag compare and way select (lowest way on a
       multiple hit). The sweeper compares the four entries with the pending
       table.
   * - K3
     - A hit, a no-route result or a root stride error is written to the
       reorder buffer. A miss is pushed to the miss queue with its root
       address, the way valid bits and the generation. Entries that match
       the pending table are cleared through the write port.
   * - K4
     - Reorder buffer head to the output register.
   * - K5
     - ``res_valid`` at the port, delivered at the end of K5.

A hit is delivered five cycles after the edge that took its key, one cycle
inside the bound of six. The tag compare and way select come straight off the
macros in K2 and cannot be split. Sign-off derates a typical-only view by
10%, so the macro's 218 ps counts as 240 ps, and 943 - 28 - 240 = 675 ps are
left for the wires from the macro pins, the 44-bit compare, the select and
the setup of the K2 register, before the 5% OCV on the cells. This budget is
an estimate, because it rests on the typical-only macro view.

In K1 the lookup compares its index with the write of that cycle. It ignores
the read data of the way being written and takes the written entry as its hit
if the keys match, because the register file gives no defined data for a
same-row read and write. A way cleared by the sweeper in that cycle counts as
invalid.

``key_ready`` is a register. It falls when the reorder buffer could fill with
the keys in K0 to K3, when the miss queue could not take every key in K0 to
K3, and during a forced sweeper slot. It is ANDed with the core reset
synchronizer output, which changes only on a clock edge, so the port falls
on the edge where the lookup pipeline enters reset. ``res_valid`` is gated
the same way.

Thread loop
-----------

A free thread takes the head of the miss queue. Up to ``THREADS`` walks are
in flight at once, one per thread context. While misses wait in the queue,
free threads are loaded one a cycle, and once at most one is free every
thread stays busy (see `Miss throughput`_). Each trie level takes four
cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - action
   * - S
     - The bank arbiter grants one ready thread. The crossbar registers row,
       thread id and an 11-bit key window next to the bank.
   * - B
     - The register drives the macro.
   * - R
     - The node word reaches the walker lane, which registers the next
       address or the leaf result.
   * - U
     - The lane result returns to its thread, which updates node address,
       position and window.

The loop is L = 4 cycles against the bound of five. Any register that the
floorplan later needs goes into the completion path and not into the loop,
because the loop bounds miss throughput. A leaf completes the thread. The
result goes to the reorder buffer through a completion arbiter that takes one
thread a cycle, and the fill goes to the cache write port.

A leaf whose value is one of the two reserved result codes (18'h3FFFF,
18'h3FFFE) completes and is answered like any other but does not fill. The
control plane parks a prefix on such a leaf while it rewrites the subtree,
and writes the final leaf without an invalidation, so a cached reserved
answer would outlive the rewrite. Release 1.0 filled such a leaf, and release
1.1 added the rule as an ECO on 1.0's routed layout.

The rule is a compare of bits 17 to 1 of the completion register's result,
which clears the fill enable (``fill_valid``) in the cycle of the fill. The
collision check that the sweeper reads and the write port's bypass follow
that enable, so a reserved leaf neither writes the cache nor counts as a fill
anywhere else.

The thread keeps an 11-bit window of the key, the address bits
``[31-pos .. 21-pos]`` with zeros past bit 0, and the lane takes its top ``s``
bits. This keeps the lane return word and the crossbar narrow, since about 800
crossbar wires already run above the bank row.

Bank arbitration
~~~~~~~~~~~~~~~~

Signal names in this section and the next are hierarchical names inside
``rlu_slice``, and every value is the one a signal holds in a ``clk`` cycle,
before the edge that ends it.

Each bank b has its own round-robin arbiter,
``u_bank_sched.g_bank[b].u_arbiter``. Its requests are
``u_bank_sched.request[b]``, in which bit t is ``thread_ready[t]`` of a
thread whose node address lies in bank b, and the grant that a thread uses
is ``u_bank_sched.grant_by_thread[b]``. A thread raises ``thread_ready`` in
its first cycle in READY and holds it, with its node address unchanged, until
``thread_grant`` moves it to WAIT. Only a core reset withdraws a request. A
ring node write to bank b (``u_bank_sched.ring_write[b]``) takes the bank in S
and holds the arbiter's ``advance`` low, so in that cycle no thread is
granted bank b and the priority mask keeps its value.

The priority mask holds the threads above the last used grant. A used grant
to thread g loads it with the exclusive prefix OR of the one-hot grant, bits
g+1 to ``THREADS`` - 1, and a core reset clears it, which is the value for
g = ``THREADS`` - 1. The arbiter grants the lowest requester inside the mask,
or the lowest requester of all when none is inside it. With g_b the thread of
the last used grant at bank b (``THREADS`` - 1 after a core reset), every
cycle at bank b follows this table:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - cycle at bank b
     - ``grant_by_thread[b]``
     - g_b after the edge
   * - ``ring_write[b]`` high
     - zero
     - unchanged
   * - no ring write, ``request[b]`` zero
     - zero
     - unchanged
   * - no ring write, ``request[b]`` not zero
     - one-hot, the first requester in the order g_b + 1, ...,
       ``THREADS`` - 1, 0, ..., g_b
     - the granted thread

In every cycle ``priority_mask`` holds bits g_b + 1 to ``THREADS`` - 1 and no
others.

Let thread t raise its request to bank b in cycle c0 and be granted in cycle
c0 + w. Each of the w cycles before the grant is a ring write to bank b or a
grant of bank b to another thread, since the bank is never left idle while t
requests it. Each grant goes to the first requester after the previous one,
which is t or a thread strictly between the previous grant and t, so the
grants of one wait move through the order towards t without passing it and
reach no thread twice. This gives two rules:

* Fairness. While t waits for bank b, no other thread is granted bank b
  twice.
* Wait bound. With K the number of other threads that request bank b during
  the wait and R the number of cycles in it with ``ring_write[b]`` high,

  ::

     w <= K + R <= 2K + 1

  and w = K + R exactly when K counts the other threads granted in the wait.
  R is at most K + 1 because ``u_ring_cmd.node_wr_valid`` is never high in two
  cycles running. A node write completes in the cycle after its command is
  loaded, and ``busy`` is low in the cycle that loads the next one. Without
  ring writes a thread waits at most ``THREADS`` - 1 = 17 cycles at one level.

The completion arbiter, ``u_threads.u_done_arbiter``, is the same arbiter over
``u_threads.done`` with ``advance`` always high. It follows the table without
the ring write row, so a DONE thread waits at most one cycle for each other
DONE thread and at most 17 cycles.

A stuck bit of a bank arbiter's priority mask breaks the table in the first
cycle where it moves a thread ahead or passes one over. It breaks fairness
and the wait bound only when the same thread comes back to the bank within
one wait. Bit 0 of the mask is always 0, since no thread lies below thread 0,
so that bit stuck at 0 changes nothing.

The testbench's internal checks (``make check-internal``, which wraps every
run of the testbench and reads the arbiters inside the slice) assert the
table, both rules and the priority mask in every cycle of all twelve runs.
The sign-off bench reads the ports alone, so ``+test=miss`` also ends with
groups of 18 walks offered to an empty slice, whose results leave in the
order and spacing that the table gives. Before those checks existed we
checked the table, both rules and the spacing of node writes with temporary
probes on a copy of the testbench, in all twelve runs. Every bank request and completion followed the
table, w = K + R held for every wait, the longest wait was 15 cycles
(``+test=round_edge``) and node writes came at least 2 cycles apart. The same
probes on copies with one priority mask bit stuck, over every bank, bit and
value, found the table broken in at least one run for every copy except the
eight with bit 0 stuck at 0 (268 of the 278 in ``+test=miss`` alone), and
fairness and the wait bound broken for 147.

Miss throughput
~~~~~~~~~~~~~~~

A walk holds its thread for these cycles, counted from the one in which the
thread is loaded:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - state
     - cycles
     - action
   * - IDLE, ``u_threads.load[t]`` high
     - 1
     - head of the miss queue taken
   * - READY, at each level k
     - 1 + w\ :sub:`k`
     - S, of which w\ :sub:`k` cycles without a grant
   * - WAIT, at each level
     - 3
     - B, R and U
   * - DONE
     - 1 + d
     - completion arbiter, of which d cycles without ``done_grant``

The thread is IDLE in the cycle after its completion grant and can be loaded
again in it. A four-level walk therefore holds its thread for exactly
4L + 2 + W cycles, with W = w\ :sub:`1` + ... + w\ :sub:`4` + d. Miss
detection and the miss queue lie before the load and the reorder buffer after
the completion, so they add latency but hold no thread.

The completion arbiter frees at most one thread a cycle, and an IDLE thread is
loaded in any cycle in which ``u_threads.miss_valid`` is high and no lower
thread is IDLE. Once at most one thread is IDLE, that stays so while
``miss_valid`` stays high, and that thread is loaded in the same cycle, so
every thread holds a walk as in the table. Counting thread-cycles over a
window of C cycles in which P walks are loaded then gives

::

   THREADS x C = (4L + 2) x P + W_ready + W_done

up to the walks cut by the window's ends. W_ready counts thread-cycles with
``thread_ready`` high and ``thread_grant`` low, and W_done those with
``u_threads.done`` high and ``u_threads.done_grant`` low. With
W_mean = (W_ready + W_done) / P, the all-miss figure is

::

   X = P / C = THREADS / (4L + 2 + W_mean)

W_mean is at least 0, so X is at most THREADS / (4L + 2) = 18 / 18 = 1.0,
the rate of the key port. The waits alone keep the slice below it.

The rules of `Bank arbitration`_ bound every wait (w\ :sub:`k` <= 17 + R,
d <= 17), but that worst case allows X down to 18 / 103 = 0.17 and gives no
useful floor. The floor therefore rests on W_mean as measured. Over the window
of ``bench_miss_keys_per_cycle`` the internal checks count P (ones in
``u_threads.load``), W_ready and W_done, and hold:

* ``u_threads.miss_valid`` high, and ``u_threads.idle & ~u_threads.load``
  zero, in every cycle of the window,
* ``bench_miss_keys_per_cycle`` at least 0.99 x THREADS / (4L + 2 + W_mean),
  with THREADS = 18 and L = 4.

The 1% covers the window's ends. The figure counts keys at the port, and the
keys between the port and the threads (three in K1 to K3, eight in the miss
queue) differ at the two ends by at most 11, 0.7% of the window's 1,600 keys.
The walks cut by the ends are left out of the count, and in the run below
they moved it by one thread-cycle.

A slice that carries one walk fewer than ``THREADS`` fails both checks: its
unloaded thread is IDLE in every cycle, and its figure is
17 / (4L + 2 + W_mean), 1 / 18 = 5.6% under the floor whatever its waits.

The bench's all-miss stream offers a key in every cycle, and every key is a
first miss whose walk reads four nodes. In each group of 16 keys every bank is
read exactly twice at each level, so each bank carries X / 2 reads a cycle.
No ring command falls in the window, so R = 0 and every bank wait is K. We
checked the stream with the case generator's own trie model.

A probe run of ``+test=miss`` (the copy above) counted:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - count
     - value
   * - window
     - 1,600 keys and P = 1,600 loads in C = 1,765 cycles
   * - W_ready
     - 1,541, 0.24 a level (0.23 to 0.26 by level)
   * - W_done
     - 1,428, 0.89 a walk
   * - W_mean
     - 1.86
   * - longest bank wait
     - 5 cycles, K = 5
   * - thread-cycles left over by the window's ends
     - 1 of 31,770
   * - floor before the 1%, 18 / (18 + 1.86)
     - 0.907

``signoff run signoff/rlu_slice.toml --only bench`` gives
``bench_miss_keys_per_cycle`` = 0.907 for the same window (1,600 keys in
1,765 cycles). The target of 0.65 holds while W_mean stays under
THREADS / 0.65 - (4L + 2) = 9.7 cycles, or 5.7 at L = 5.

The thread count was planned from the bank waits alone. At 0.65 keys a cycle
the walks make 0.65 x 4 = 2.6 reads a cycle, or 0.33 per bank. A bank that is
busy a third of the time delays a request by about
0.33 / (2 x (1 - 0.33)) = 0.25 cycles, so a key holds its thread about 19
cycles, and sixteen threads give 16 / 19 = 0.84 keys a cycle, 29% over the
target. The estimate leaves out the completion arbiter, whose waits at 18
threads cost about as much as the bank waits of all four levels. The sizing
below sets 18 threads, which the all-miss run measures (runs table).

THREADS sizing rule
~~~~~~~~~~~~~~~~~~~

``THREADS`` must satisfy

::

   THREADS >= 0.65 x (4L + 2) x 1.1

where 1.1 covers the waits above. This gives 13 at L = 4 and 16 at
L = 5. The legal range is 12 to 24, and the sizing step never goes below the
floor. With L = 4 the lowest usable value is 13, which gives 13 / 19 = 0.68
keys a cycle.

Within the range, ``THREADS`` is set after the first synthesis to bring the
final instance count nearest 49,000, counting clock, hold and repair buffers
from the first placed and repaired run, and it is checked again at the first
full pass. Each thread adds about 870 cells (context, crossbar input, arbiter
input and return select). The 1,168 macro inputs with 50 ps hold in the
typical-only views may take 3,500 to 5,800 hold buffers. At 16 threads the
38,000 cells and those hold buffers leave 5,200 to 7,500 instances to 49,000
for clock and repair buffers and any further threads, so we expect a value
between 16 and 24. If 24 threads still fall short, the planned size is
corrected here. Nothing is added to reach a size. The first placed and
repaired runs held 45,946 instances at 16 threads and 50,316 at 19, about
1,460 instances a thread once repair is counted, so we set ``THREADS`` to 18.
The counts that set it are in the runs table.

Mixed stream
~~~~~~~~~~~~

With half the keys hitting, misses arrive at 0.5 a cycle, well below the 0.84
that the threads carry. Results leave in order, so the reorder buffer must
hold every key that arrives while the oldest miss is in flight. A four-level
miss alone takes 4 x 4 plus about 7 cycles of lookup, queue and completion,
about 23 cycles, and with bank conflicts and queueing about 30. At one key a
cycle that is about 30 keys, against 64 entries less the 4 keys in K0 to K3,
so the buffer only stops the port when a miss takes more than about 60
cycles.

Updates and the cache
---------------------

The ring delivers commands in order. The controller builds a new subtree in
free nodes, switches the parent pointer with one write, and then posts an
invalidation of the prefix. The slice guarantees:

* A node or root write is in its memory before any later command is
  executed.
* An invalidation enters the pending table and the generation counter
  increments. From the next lookup on, a key that matches a pending entry is
  forced to miss, so no stale hit leaves the slice.
* A fill is dropped if the generation has changed since its key was looked up
  in K1, since its walk may have read the old trie. It is also dropped if the
  sweeper writes clears in its cycle.
* A fill is also dropped for a key whose destination lies in 0.0.0.0/8,
  127.0.0.0/8 or 224.0.0.0/4 (interface, Destinations that are not cached),
  so that an address scan or a multicast burst does not evict the unicast
  routes.
* An entry retires, and its acknowledge is sent, when its round has visited
  all 128 sets and every key taken before it has delivered its result. The
  entry keeps the reorder buffer's allocation point at its posting, and the
  sweeper compares it with the buffer's delivery count, which advances when
  ``res_valid`` and ``res_ready`` are both 1. A result that waits in the
  output register while ``res_ready`` is 0 still holds the entry back. The
  controller may reuse the old nodes only after that acknowledge.

A ring reset also moves the generation on, once for each flush (see `Resets
and crossings`_). A posting in the same cycle adds no second step, since one
change of the count is all that a fill's check needs.

The generation counter is 4 bits. An entry posted after a key's K1 cannot
retire before that key's result is delivered, and a flush that starts after a
key's K1 cannot end before then, so at most 4
postings and one flush can fall between a key's lookup and its fill, and 16
values leave no chance of a wrapped count looking unchanged.

Sweeper
~~~~~~~

The sweeper works in rounds. Every set read, by a lookup or by the sweeper
itself in a cycle with no lookup, is compared in K2 with every valid pending
entry, and matching valid bits are cleared in K3 through the write port,
which takes priority over fills. While a round runs, the set is marked in a
128-bit visited vector at its K1 read, unless a fill of that set meets the
read. A round ends only once every set is marked and the clears of its last
reads are written. Idle cycles read the lowest unvisited set, taken from the
registered visited vector, so back-to-back idle cycles cover one new set every
second cycle. An entry that arrives mid-round joins the next round.

The plan first compared a read with the current round's entries in K2 and
marked it in K3. The pipeline model showed that this loses a clear when a
round starts between the compare and the mark: the read is compared with no
round, then marked in the new one, and a stale entry survives the round.
Marking at the read while a round runs, and comparing with every valid
entry, closes that gap.

Entries that retire together may be acknowledged in any order. The sweeper
retires the lowest free-to-retire slot first, so after a slot has been reused
a younger entry can be acknowledged before an older one of the same round.
This never releases a node early, because whenever the younger entry may
retire, so may the older one.

Random keys visit all 128 sets in about 128 x (1 + 1/2 + ... + 1/128) = 695
lookups, so a stream offered every cycle keeps 1.0 keys a cycle while
narrow prefixes are invalidated. Only when a round has made no progress for
256 cycles does the sweeper hold ``key_ready`` low for one cycle to get an
idle slot. That costs at most one cycle in 257, and only for traffic that
keeps reading visited sets. Only keys under a pending prefix walk instead of
hitting.

The pending table holds 4 entries. A fifth invalidation waits at the head of
the command FIFO and holds back later commands too, so order is kept.

Protocol models
~~~~~~~~~~~~~~~

The update protocol is model-checked in Murphi, with one model of the
messages (ring commands, lookups, walks, fills, sweeps and acknowledges) and
one cycle-by-cycle model of the lookup pipeline against fills and the
sweeper, at the smallest size at which requests collide. ``make model`` runs
them, and CI runs it on every landing. What the models found, what they leave
out and the decisions they forced are in the protocol model notes.

Ring
----

Each slice is one register stage on a daisy chain at 250 MHz. The ring stop
takes commands addressed to it into an 8-entry command FIFO, passes other
words with their hop count updated, and inserts acknowledges from an 8-entry
acknowledge FIFO. Polls are answered by the ring stop itself. Commands execute
one at a time on ``clk``. The word formats, the hop and insertion rules and
the completion points are given in the Balaton-RLU interface, section Ring.

A command's ring word is registered on a ``ring_clk`` edge, its Gray-coded
write pointer crosses in two ``clk`` edges plus at most one of phase, and
execution and posting take about three more, so about 8 ``clk`` cycles pass
from ``ring_in`` to the posting point. The interface states 24, three times
that.

One ring word every 4 ns is one every 4.24 core cycles. Even a ring that
writes nodes in every slot takes 0.24 bank cycles a core cycle spread over
eight banks, about 3% of each bank, which the conflict allowance covers.

Resets and crossings
--------------------

Control flops have a synchronous reset from the synchronizer outputs, because
no ASAP7 scan flop has an asynchronous one. Each ``rlu_reset_sync`` asserts
two flops asynchronously and passes their output through two plain flops, so
every other flop, and the port gates, see the reset change on a clock edge
when it asserts as well as when it releases. An asynchronous assertion
straight into synchronous-reset logic would clear some flops on an edge and
not others, for instance pop a command without pushing its acknowledge, and
static timing would cover only the release. With the two plain flops the
assertion is a timed path too, and only the plain flops' first stage samples
a signal that falls between edges. The four instances (core, port gate, ring,
and the ring reset's copy in ``clk``) hold the only flops with an
asynchronous reset, and all their flops stay out of the scan chains.

Data registers that mean nothing without their valid bit (bus stages,
reorder buffer results, thread keys) have no reset, so the bus keeps flowing
while the core is in reset.

The state that the ring writes belongs to the ring reset. The root table,
both FIFOs and the tags of pending entries are cleared only by the ring reset,
whose copy in the ``clk`` domain is taken from the ring side's synchronized
reset by a synchronizer of its own and released four ``clk`` edges after it.
A core reset alone clears the
lookup pipeline, miss queue, threads and reorder buffer and then clears all
128 sets before ``key_ready`` rises. The command at the FIFO head is popped
only when it completes, so one cut short by a core reset runs again. Pending
entries retire with their acknowledges when the set clear ends, since the
cache is then clean and the reorder buffer empty. A ring reset alone loses
the outstanding commands. Pending entries and the command in execution then
become silent. They still force misses and are swept, but retire without an
acknowledge, so no tag from before the reset is answered.

A ring reset alone also clears the root table, and the commands that it
loses may include an invalidation whose pointer switch has already been
written, so a route in the cache can no longer be trusted. The sweeper
therefore runs a flush, an internal invalidation that matches every key:

* From the first ``clk`` cycle of the ring reset's copy, every lookup is
  forced to miss, and the generation moves on once, so no walk that began
  before the reset fills.
* After the release, the 128 sets are cleared one a cycle through the write
  port, in cycles where no sweeper clear uses it.
* The flush ends when all sets are cleared and every key taken before the
  release has delivered its result. The sweeper keeps the allocation point
  at the release and compares it with the delivery count, as for an
  invalidation. New commands wait until then, so the
  root table stays empty meanwhile, no key taken during the flush fills, and
  no walk from before the reset reads a node that the controller rewrites.
* The command in execution when the reset came finishes silently, and a
  silent root write is dropped. An invalidation that waits for a free
  pending entry still waits for one, which holds later commands until a
  silent entry retires.

A core reset during a flush ends it, since its own set clear follows with the
pipeline empty. After a ring reset alone, keys taken after its release are
answered from the rewritten tables only. With ``res_ready`` at 1 the flush
takes about 130 cycles after the release, plus any wait for the delivery of
older results.

The crossings are the two Gray-coded FIFOs, the reset synchronizers and the
ring reset's copy in the ``clk`` domain. Their paths get
``set_max_delay -ignore_clock_latency`` of one core period (0.943 ns, and
0.833 ns in the 1.2 GHz grade's constraints) and ``set_false_path -hold``,
never clock groups. The maximum delay keeps the bits
of a Gray pointer within one core period of each other, so the receiving side
never samples two bits of one change on different edges. Hold is meaningless
across unrelated clocks, which is the reason for the false path.

Test and clock gating
---------------------

The block has full scan with 8 chains. Chains 0 to 6 are on ``clk`` and chain
7 on ``ring_clk``, so no chain crosses a clock. Flops are swapped for scan
flops after the floorplan and stitched by location after the first global
placement. Once the clock tree is built, each chain is put in the order of the
tree's leaves, so that a shift link between two flops of one leaf shares all
of their clock path and needs no hold buffer. The reset synchronizer flops
stay out of the chains, and no chain ends on a synchronizer's first stage.
Shift runs at 100 MHz with ``scan_en`` at 1 on both clocks.

When a chain's last flop also feeds logic, the reorder moves only the scan
output's own branch to the new last flop. Until release 3.0 it moved the last
flop's output inverter instead, which rewired the function. A netlist run and
the equivalence check of the tree stage's netlist found this in release 3.0.
The routed netlists of earlier releases were proven equal to their RTL, so no
release carried the fault.

Clock gates
~~~~~~~~~~~

From release 3.0 every register group that holds its value in most cycles
has a clock gate of its own, 218 gates in all. Each is an
``rlu_clock_gate`` with its test enable on ``scan_en``, so shift clocks every
register. Where a gated register has a reset, the reset is part of its
gate's enable. The rows are those of the record Release 3.0: power and area
recovery, section Register clock power by unit:

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - row
     - unit
     - gated groups, each on its own load condition
   * - G1
     - ``rlu_lookup``
     - K1, K2 and K3 stage data and the fill bypass word, each on its
       stage's load, and each of the 8 miss queue words on its push
   * - G2
     - ``rlu_threads``
     - in each context, the identity (key, tag, generation, way) on
       allocation, the walk state on allocation and on each inner-node
       return, and the result when the walk ends. The completion registers
       on a done thread
   * - G3
     - ``rlu_sweeper``
     - each of the 4 invalidation entries on its post, the visited set
       during a round, the clearing counter and the flush counter
   * - G4
     - ``rlu_bank_sched``
     - each bank's row on an access, its thread and window on a thread
       read, and the node write word on a ring write
   * - G5
     - ``rlu_walker``
     - each lane's read stage on a bank read and its return stage on a node
       return
   * - G6
     - ``rlu_rob``
     - each of the 64 entries
   * - G7
     - ``rlu_ring_cmd``
     - each FIFO word on its push and each FIFO pointer on its push or pop
   * - G8
     - ``rlu_ring_stop``
     - the 85 output data registers on a valid slot (``ring_clk``)
   * - G9
     - round-robin arbiters (8 banks and the done arbiter)
     - each priority pointer on a used grant
   * - G10
     - ``rlu_root_table``
     - each of the 16 entries on its write

The bus stages are not gated, because the bus runs free and carries no
valid. Release 2.0 had 24 gates, one for each thread context, each reorder
buffer quarter, the root table and the command side.

Where every register of a group loads under its gate's enable, the registers
are plain flops, so the feedback multiplexers of the enable flops are gone.
Synthesis of the gated RTL (commit 1dfd0e4) maps 4,235 AO32x1 in place of
release 2.0's 8,685 and 28,050 cells in place of 37,870, with 7,966
registers as before. The wrapper holds an ICGx1, and synthesis and repair
size each gate to its load (ICGx1 to ICGx8DC after repair).

Spare cells
~~~~~~~~~~~

The spare gates of releases 1.0 and 1.1 were the kit's smallest RVT cells
(NAND2xp5, NOR2xp33, AO22x1, INVx1, BUFx2) in 64 groups about 17 um apart,
and each level took 100 to 180 ps at SS on the wire to the next group. ECO 1's
compare of 17 result bits took five levels of them and missed setup by 261 ps
at the best place, the cache write enables, which had 201 to 296 ps to spare
(run ``eco1-metal``). It was made with six added cells and took only one spare
inverter. The plan below is sized so that a change of that class closes on the
spares of two or three neighbouring groups.

A group holds the following cells, every gate in SLVT. Inputs are tied low to
the group's TIELO and outputs left open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - NAND4xp75, NOR4xp75
     - 2 each
     - the first two levels of a wide AND or OR
   * - NAND3x1, NOR3x1
     - 1 each
     - narrower levels, or a two-input gate with one input doubled
   * - AOI22x1, OAI22x1
     - 1 each
     - a join of two terms with an enable
   * - AO22x1
     - 1
     - a mux with an inverter on its select (the kit has no two-input mux)
   * - INVx2
     - 2
     - polarity
   * - BUFx4
     - 1
     - a repeater on a long new net
   * - SDFHx1 (RVT) on ``clk``
     - 1
     - a register, in every group
   * - SDFHx1 (RVT) on ``ring_clk``
     - 1
     - a register, only where ``ring_clk`` registers lie within 30 um

The groups stand on a grid of 10 columns by 5 rows over the core (19.9 by
24.6 um), each point moved off macros, halos and fences to the nearest free
place. One more group stands between four grid points wherever the placed
logic is denser than the core's mean by 5% or more over at least half of
that tile's free area. That adds groups in the thread band and in the lookup
and completion logic of the north band, where control logic is dense. From
release 3.0 each band first takes its densest tiles until it holds the plan's
least count of groups (14 in the north band, 20 in the thread band), and when
fewer than eight tiles pass the ratio, the densest tiles make up eight such
groups. In the layout of release 2.0 (run ``respin``) 44 groups stand on the
grid and 14 between its points, 8 in the thread band and 6 in the north band,
58 groups of 820 cells in all, 1.7% of the block's cells. Every row lies
within 30 um of a group, and every register within 30 um of a spare flop of
its clock. The spare flops belong to no chain and hang on the nearest leaf of
their clock's tree, outside its balancing. The floorplan check holds the
group count of each band.

Release 3.0 keeps the plan's rules on its sparser gated netlist: 57 groups
of 815 cells (run ``respin4``), one group fewer than release 2.0's 58 in the
thread band, where one tile fewer passes the density ratio, and more ring
spare flops, since more groups now lie within reach of a ``ring_clk``
register. Every row and every register stays within reach of a group and a
spare flop of its clock (``make check-floorplan``). All of them are free
again, since ECO 2's 16 spares were used only in release 2.1's metal. At
placement, where the floorplan check counts them, the spares are 2.2% of
release 3.0's cells (1.8% of release 2.0's). The layout keeps 330 ps of
setup slack on the paths from the completion registers, which the ECO
classes below join on the way to the fill enable (``make
check-eco-reserve``).

A compare of ECO 1's class takes three levels on two groups. Four NOR4 take
the 16 inverted bits (the register's ``QN``), a NAND4 joins them, and an OAI22
takes that NAND4, the inverted bit 1 and the leaf flag (true polarity, from an
INVx2), with its last input on the tie, and drives the inverted fill enable.

The plan was sized for release 2.0 with a delay model of this path at SS (run
``spare-budget``), on the worst arc and edge of each gate in the kit's Liberty
tables. Every wire was one group spacing of Manhattan distance on M2 or M3 at
the kit's layer RC, counted as a lumped load on its driver with an Elmore
delay to its end. The path started at the result bits as ECO 1 found them in
release 1.0 (451 ps) and ended at the input of the fill logic. The added delay
was counted from the leaf flag's arrival (417 ps), since the join takes the
flag's place on the fill path.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 10 12 12

   * - gates
     - groups apart (wire a hop)
     - per level (ps)
     - compare (ps)
     - added to the fill enable (ps)
     - left of 201 ps
   * - SLVT, dense area
     - 15.8 um (9.95 + 12.3 um)
     - 62, 34, 51
     - 163
     - 198
     - +3
   * - SLVT, base grid
     - 19.9 um
     - 61, 34, 51
     - 162
     - 197
     - +5
   * - SLVT, base grid
     - 24.6 um
     - 62, 35, 51
     - 164
     - 199
     - +3
   * - LVT, same sizes
     - 24.6 um
     - 69, 43, 61
     - 189
     - 223
     - -22
   * - RVT, same sizes
     - 24.6 um
     - 88, 61, 80
     - 246
     - 280
     - -79
   * - ECO 1's spares (RVT, two inputs)
     - 17 um
     - 120, 89, 100, 86, 87
     - 486
     - 521
     - -320

Only SLVT gates fit the best place's 201 ps, so the spare gates are SLVT. The
compare also held about 11 ps for the result bits' own larger load and 4 ps
of wire to the fill logic. ECO 1 as made lost 143.1 ps of the fill path's
slack for a compare of 136.8 ps (run ``release-1.1``), 28 ps less than the
count above, and counted that way the SLVT plan left about 30 ps. The model
came within about 5% of ECO 1's metal trial given that trial's net loads (599
against 631 ps) and was 15 ps high on ECO 1 as made. With one 17 um hop a
level it gave 483 ps for the trial, since the trial's nets reached 8 fF where
one hop gives 3.5 fF, so the plan's margin rests on each level's two or three
loads standing one group spacing apart. The extra groups of the dense area
stand 15.8 um from their neighbours in a straight line but 22.25 um by route,
so they shorten the way from the logic to a group and not the hops of the
compare.

From release 3.1 this model is retired, and ``make check-eco-reserve`` alone
holds the classes' reserve. The model's start and end figures were release
1.0's, typed in. Fed from a layout instead, it would take the slack before the
ECO from the same timing run as the check, as the required time at the leaf
flag's load toward the fill less the latest arrival of the class's start bits.
On release 3.0's layout (run ``respin4``) that gives 414.6, 423.0 and 401.5 ps
against the check's 411.7, 393.0 and 375.2 ps from the leaf flag, the result
bits and the key bits, 0.7%, 7.6% and 7.0% high. Neither figure holds the
compare, so they would agree as well for any compare delay, and the compare's
delay is all that the model predicts. It is measured only on a routed change.

Two trial changes on release 3.0's layout (runs ``eco1-trial`` and
``eco2-trial``) built each class's compare on the spares with the ECO stage
and routed it. Their worst setup slack at SS through the fill logic's pin,
beside the check's slack less each class's cost:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class and start
     - check's slack less the class's cost (ps)
     - routed trial (ps)
     - groups used
   * - ECO 1 from the result bits
     - 393.0 - 200 = 193.0
     - 200.1
     - 6
   * - ECO 1 from the leaf flag
     - 411.7 - 200 = 211.7
     - 200.1 on the fill path, 297.6 from the flag
     - 6
   * - ECO 2 from the key bits
     - 375.2 - 305 = 70.2
     - 236.7
     - 5

ECO 1's trial took 211.6 ps from the leaf flag's path, 11.6 ps more than the
200 ps that the check counts for the class. The result bits are spread over
71 um (x from 66 to 137 um), so its compare took spares from six groups with
nets of up to 45.6 um, where the plan counts two groups. The fill path still
kept 200.1 ps. From release 3.1 the check counts 212 ps for ECO 1's class.

ECO 2 of release 2.1 used the spares for an 8-bit compare of the destination's
first byte. The ECO stage writes a description of each net of a change: its
driver, its pins before the change, the pins that the change put on it and
its load on the start layout's extraction. ``scripts/spare_budget.py`` times
the gates that the stage chose from it at SS, before routing (``eco_budget``
in the ECO make file). The first form of this prediction hung a straight wire
from the driver to each new pin on top of the net's measured load. It gave
439.7 ps from the clock edge to the fill logic's pin where the routed path
took 393.8 ps (run ``eco2``), 11.7% high, most of it at the start register,
whose net it loaded with 21.1 fF against 16.1 fF routed. The router rebuilds
such a net as one tree over its old and new pins, so the prediction now takes
a rectilinear spanning tree over all of a net's pins (x on M2, y on M3), adds
to the measured load only the tree's growth over the old pins and the new
pins' capacitance, and gives each pin the Elmore delay of its path in the
tree. It then predicted 409.1 ps, 3.9% high. What remains is mostly a net
that the router rebuilt shorter than its old detour, which the measured load
still holds. On release 3.0's layout it gave 275.6 ps against 268.3 ps routed
in run ``eco2-trial`` (2.7% high) and 277.7 ps against 306.6 ps in run
``eco1-trial`` (9.4% low). Most of the second miss is the first level's
longest net (42.5 um), which the router built to 12.0 fF against the tree's
9.0 fF.

Floorplan
---------

The outline is 1.6:1 and is fixed at RTL freeze from 52% utilization,
counting standard cells and macros over the core. The trial estimate is
5,700 um2 of cells and 6,740 um2 of macros (4 x 8.36 x 33.6 = 1,124 um2 and
8 x 16.72 x 42.0 = 5,618 um2), so

::

   core area = (5,700 + 6,740) / 0.52 = 23,920 um2
   width     = sqrt(23,920 x 1.6)     = 196 um
   height    = 196 / 1.6              = 122 um

At RTL freeze the 18-thread scan netlist held 5,954 um2 of standard cells,
and the macros take 6,742 um2 (the LEF sizes), so

::

   core area = (5,954 + 6,742) / 0.52 = 24,415 um2
   die width = core width + 2 x 2.16 um margin, with die width / die height = 1.6

which, rounded to whole sites and rows, gives a core of 198.936 x 122.850 um
(24,439 um2, 51.95% utilization) and a die of 203.256 x 127.170 um
(25,848 um2). This outline is frozen: the floorplan takes the core size from
the flow settings and no longer from the netlist. After the freeze, a growth
of the cells shows up as utilization and not as a new outline.

Release 3.0 keeps this outline. Its gated netlist fills 50.0% of
the core at placement, and the floorplan check holds that figure at 50%
within 2 points.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - band (from north)
     - height
     - contents
   * - north
     - 35 um
     - The four cache ways flush with the north core edge as two facing pairs
       (mirrored, pins into a shared channel) about 50 um apart, each pair
       between a VDD and a VSS bump. Key intake and lookup between the pairs,
       reorder buffer and result output to the east, under their pins.
   * - thread
     - 22 um
     - Thread contexts, miss queue and bank arbiters across the width above
       the banks.
   * - bank row
     - 42 um
     - The eight banks in four facing pairs. Each channel holds its two bank
       request registers and walker lanes.
   * - south
     - 20 um
     - The bus corridor, with stage A at the west edge, stage B at the east
       edge and repeaters between. Ring stop, FIFOs and command logic under
       the ring pins.

The bands take 119 of the 122 um, and the rest is left as row margin. The
banks fill the height of their band, so their halos lie in the neighbouring
bands. The eight banks are 134 um wide together, which leaves about 62 um
for the four channels and the gaps between pairs.

The cell area per band follows from the unit estimates at the trial average
of 5,700 / 38,000 = 0.15 um2 a cell:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - band
     - free area
     - cells placed there
     - local density
   * - north
     - 6,860 - 1,124 = 5,736 um2
     - lookup, reorder buffer, root table, sweeper, about 2,250 um2
     - about 39%
   * - thread
     - 4,312 um2
     - threads, arbiters and crossbar, about 2,100 um2
     - about 49%
   * - south
     - 3,920 um2
     - bus stages, ring stop and command side, about 830 um2 and repeaters
     - about 21%

The thread band was first planned at 12 um, where about 2,300 um2 of cells
met 2,350 um2 of room. At 22 um it has half its area free for the crossbar's
buffers. About 800 crossbar wires run east to west above the bank row, on M4
and M6 in the thread band and on M6 over the banks. Keeping the bus in the
south band keeps its 320 wires and repeaters away from the crossbar, the
walker and the hot spots.

Pins
~~~~

The north edge carries 68 pins (key 46 west of centre, result 20 east of
centre, ``clk`` and ``rst_n``) and the south edge 191 (ring 172, scan 17,
``ring_clk`` and ``rst_ring_n``), both far below the edge's tracks. The bus
needs 320 pins on each of the west and east edges. On M4 and M6 at every
second track, 160 pins each, they take 160 x 0.096 = 15.4 um and
160 x 0.128 = 20.5 um of the edge, so the bus pins sit in the lowest 24 um of
the west and east edges, next to the bus stages.

Release 1.0's pin placer chose each pin's track within these spans from its
netlist. Every later layout takes the pins from a table written from release
1.0's LEF abstract (``flow/pins.tsv``, by ``scripts/pin_table.py``), so the
abstract, its pin order and the chip's routing to it stay as released.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - interface
     - external delay
     - left inside the block (period less delay and setup uncertainty)
   * - key
     - 380 ps
     - 943 - 380 - 28 = 535 ps
   * - result
     - 425 ps
     - 943 - 425 - 28 = 490 ps
   * - bus in, bus out
     - 515 ps
     - 943 - 515 - 28 = 400 ps at each edge
   * - ring
     - 1.6 ns
     - 4000 - 1600 - 28 = 2,372 ps on ``ring_clk``

Every port lands on a register next to its pins. The bus crosses the 196 um
between the two stages in a full period with repeaters. ``res_ready`` is the
tightest input because it steers the reorder buffer head, so the output
register and head logic sit under the result pins.

The data inputs whose minimum input delay is 0 (``bus_in``, ``key_*``,
``res_ready``, ``ring_in_*`` and ``scan_in``) take a delay cell as their port
buffer, HB3xp67 on ``res_ready`` and HB4xp67 on the others, and sizing may
not change it. In release 2.0 hold repair put one to three hold cells behind
a plain port buffer on these inputs.
Elsewhere the delay cells serve hold repair alone. Sizing and setup repair
may not use them, because they are the kit's smallest buffers and would
otherwise be taken for port buffers and repeaters.

From release 3.0 the ring stop's registers and the ``ring_out`` port buffers
stand in an exclusive fence beside the ``ring_out`` pins on the south edge,
from x = 99.68 to 112.32 um and 22 rows high, so that every bit has the same
short wire to its pin. The layout's own constraints also hold each ring
output's clock-to-output under 430 ps at SS, which keeps repair from sizing
some bits' cells down to what the 1.6 ns budget allows. A project check holds
the spread of
``ring_out_data``'s clock-to-output in the SS timing model within 100 ps, a
target of release 3.0. In release 2.0's model the bits leave between 299 and
563 ps after the clock.

Power grid and IR
-----------------

M1 and M2 carry the followpins. M5 and M7 carry vertical straps and M6
horizontal straps. M8 and M9 carry nothing but power, as dense 2 um M8 straps
and wide M9 straps. Macros connect from their M4 rails to the M5 straps.
Bumps sit on a 50 um grid centred on the die, alternating VDD and VSS in a
checkerboard, and each is modelled as feed points on the M9 straps under a
16 um pad.

IR budget
~~~~~~~~~

The limit is 3% of nominal at 1.25 times the virus power. Static drop scales
with current, so at the virus power itself the drop is held to
3 / 1.25 = 2.4%, or 16.8 mV of the 0.7 V nominal supply per rail. Sign-off
measures at the virus power against 2.4%, and a project script also writes
the virus IR map at 1.25 times.

SRAM power follows the customer's rule of 4 mW per macro at one access a
cycle, scaled by the virus run's access rate per port and spread over the
footprint. This is an estimate, and so is every IR figure that rests on it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - macro
     - virus access rate
     - power each
     - density
   * - cache way
     - read every cycle, filled often
     - about 4.5 mW
     - 16 W/mm2
   * - node bank
     - about 0.45 reads a cycle with every thread busy
     - about 1.8 mW
     - 2.6 W/mm2

The twelve macros draw about 32 mW. The virus run's estimate for the block is
100 mW at TT, about 4.2 W/mm2 over the core, or 143 mA per rail, and 179 mA at
1.25 times. A 50 um grid centred on a 196 x 122 um core puts eight or nine
bumps over it, depending on whether one sits on the centre, so each rail has
four or five and each bump carries 36 to 45 mA at 1.25 times.

The cache ways are the hot spots, at four times the block average. They sit
as two pairs under bumps of both rails with dense M5 to M7 straps over them.
The banks draw less than the block average and keep the regular strap pitch,
which leaves M6 tracks over them for the crossbar. The drop is estimated on
the placed trial floorplan with the virus power map before RTL freeze, so
that the floorplan can still move. Measured figures are in the runs table.

Clock tree
----------

``clk`` enters north of centre. Its tree is built with a skew bound well under
the 80 ps target. The 16 macro clock pins (two on each cache way, one on each
bank) hang on the register tree. Clock buffers are kept out of the cache
pairs and the bank channels, where the drop peaks, and are spread rather than
bunched under the bank cluster. ``ring_clk`` has its own small tree in the
south band.

Skew is measured by a project script over all sinks, the macro clock pins
included, at every corner, because sign-off's skew figure counts registers
only. Measured figures are in the runs table.

From release 3.0 the macro clock pins and the bus input stage are clocked
ahead of the registers. Both targets count from the mean arrival at SS over
every register of ``clk``, those behind clock gates included.

Macro clock pins
~~~~~~~~~~~~~~~~

Each macro clock pin joins the register tree where its arrival at SS lands
nearest 30 ps ahead of the registers' mean arrival. Release 2.0 aimed at the
mean itself. Setup into the macros had over 200 ps of slack in release 2.0,
while their read data gives the slowest paths into registers. Those paths
gain the lead, and the macro inputs need that much less hold delay.

Bus input stage
~~~~~~~~~~~~~~~

Stage A (``u_bus_stage_a``) samples ``bus_in``, whose minimum input delay is
0, so each bit needs as much hold delay as the stage is clocked after the
mean. The stage's leaf buffers get a tap of their own, which joins the tree
where the stage's mean arrival on placement estimates lands nearest 30 ps
ahead of the registers' mean, but never on the clock port's net or the first
level below it, whose long trunk wires the estimates read about 30 ps slow.
Tree buffers that fed only those leaves are then removed. On extracted wires
the stage comes out 27.1 ps ahead of the mean at SS and 12.5 ps at FF, its
earliest register 31.8 ps ahead (run ``respin4``). That is inside the
sign-off's window for registers on port paths, 47.15 ps (5% of the period) at
every corner, which the sign-off's report gives as "at most 0.04715 ns" (run
``respin-record``). At 833 ps the window is 41.65 ps, and release 4.0's
earliest register stands 35.5 ps ahead, 6.2 ps inside it (run
``grade2-record-1200``).

Repair and margin
~~~~~~~~~~~~~~~~~

After setup repair the tree stage gives the setup slack beyond 35 ps back to
power and area, and then repairs hold. From release 4.0 the repair works at
833 ps. The 35 ps are the 10 ps of setup margin at SS that the 1.2 GHz grade
keeps as design margin, the 15 ps by which placement estimates read below
extracted wires in release 2.0, and 10 ps for the walker's read stage, which
loses slack from the tree to routing. At 943 ps the same layout keeps the 20
ps margin of the 1.06 GHz grade. Register paths gain the 110 ps of the period's
difference there, and port paths 66 ps (key) and 61 ps (result), since their
budgets shrink with the period too. The recovery
spends this design margin alone. The uncertainties, derates and port budgets
stay as specified above.

Speed grade 1.2 GHz
-------------------

A faster grade of the same slice closes ``clk`` at 833 ps (1.2 GHz) at SS,
0.63 V, 100 C, with the same OCV and uncertainties. Function, cycle counts,
outline, pins, pin order and power bumps are those of the 1.06 GHz grade, so
one layout serves both grades and its LEF abstract stays release 2.0's. The
layout is implemented against the 1.2 GHz grade's constraints and signed off
at both periods.

The parser and the next-hop stage sit beside the north edge and run on the
same clock, so the key and result budgets keep their share of the core
period. The bus budget is mostly wire to far neighbours and stays 515 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - interface
     - external delay
     - left inside the block at 833 ps
   * - key
     - 336 ps
     - 833 - 336 - 28 = 469 ps
   * - result
     - 376 ps
     - 833 - 376 - 28 = 429 ps
   * - bus in, bus out
     - 515 ps
     - 833 - 515 - 28 = 290 ps at each edge
   * - ring
     - 1.6 ns
     - unchanged, on ``ring_clk``

The crossing bounds are one core period of 833 ps in this grade's
constraints, in both modes. Scan shift stays at 100 MHz and ``ring_clk`` at
250 MHz.

Two paths start at a macro and cannot be pipelined, because the cycle counts
are fixed:

- The hit path, from a cache way's read through the 44-bit tag compare and the
  way select into the lookup's K2 registers. The read takes 240 ps at SS with
  the macros' 10% derate, which leaves 833 - 28 - 240 = 565 ps.
- The walker's read stage, from a node bank's read into each lane's return
  registers. Release 2.0 left 621 ps for it after the macro at 943 ps. It is
  the binding path of the grade.

The layout reaches the grade without restructuring the RTL. Setup repair at every
stage works against 833 ps and may take SLVT cells where a path needs them,
within the 32% share. The SLVT cells raise leakage, which the power bounds
below hold.

Energy per cycle must not grow. Every power bound holds at 943 ps on the one
layout and scales by 943/833 at 833 ps: the cells' power 17.20 mW under the
virus and 15.55 mW under the mixed stream become 19.47 and 17.60 mW, and the
sign-off power bound of 97.76 mW becomes 110.67 mW. The SRAM rule is an energy
per access, so 4 mW at one access a cycle becomes 4.53 mW, taken at the access
rates of the virus run at 833 ps. The ring writes the banks at 250 MHz in both
grades, so a bank takes fewer writes a core cycle at 833 ps, and its configured
power is 2.137 mW, 0.6% under 1.90 mW scaled by 943/833. Static drop scales with current, so the
drop map is read at the grade's own virus power. Hold does not depend on the
period and keeps its 10 ps repair margin. The spare plan's ECO classes keep
their reserve (212 and 305 ps) at 833 ps.

Sign-off
--------

The block is signed off at two levels on one layout: ``rlu_slice`` at 943 ps
and ``rlu_slice_1200`` at 833 ps, whose bench runs at 0.833 ns so that the
virus activity is at the faster clock. Each level is checked by the
``signoff`` command in the functional and shift modes at SS and FF with 5%
OCV, with TT for power and IR. Its limits hold its grade's clocks and port
budgets, the cell ceiling, the IR limit of 2.4% at its virus power, the
routing layers, and four testbench goals:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - bar
     - testbench run
   * - ``bench_mixed_keys_per_cycle``
     - at least 1.0
     - ``+test=mixed``
   * - ``bench_miss_keys_per_cycle``
     - at least 0.65
     - ``+test=miss``
   * - ``bench_hit_latency_cycles``
     - at most 6
     - ``+test=latency``
   * - ``bench_level_turnaround_cycles``
     - at most 5
     - ``+test=latency``

The cell ceiling of 98,000 is twice the planned size, because synthesis
settings alone move the count by half. The 49,000 target is tracked by the
project's own instance count.

Project scripts measure the rest: utilization, skew over all sinks, the SLVT
share, the scan shift through every chain, a four-state simulation in which no
control output is unknown after reset, and the virus IR map. The power
activity comes from the ``+test=virus`` run, which sends cache-missing keys
spread evenly over the banks, keeps every thread busy, drives random data on
the bus every cycle and writes the ring continuously. Its keys avoid the
destinations that are not cached, so every miss fills a cache way. Measured figures are in
the runs table.
