Protocol models
===============

The route cache stays coherent with the trie through a short protocol. The
controller builds a new subtree in free nodes, switches the parent pointer with
one write and posts an invalidation. The slice forces matching keys to miss from
the posting point on, drops fills whose generation moved, reads every set once
per round and acknowledges the entry when the round is done and every earlier
key's result has been delivered at the result port. Only then may the
controller reuse the old nodes. A ring reset loses commands, so the slice then
flushes the cache and the controller writes its tables again without an
invalidation.

We check this protocol with two Murphi models in ``model/murphi/``. The message
model follows commands, lookups, walks, fills, sweeps, acknowledges, both
resets and the ring reset's flush as atomic steps. The pipeline model follows
the lookup pipeline, the sweeper and the ring reset's flush cycle by cycle
against fills. Both run at the smallest size at which requests collide.

Running
-------

``make model`` generates each checker with rumur, compiles it with
``-std=c11 -O3 -mcx16`` and runs it on 4 threads into ``build/model/``. A model
fails the target if it reports an error, crashes, prints no verdict or runs past
450 s. ``make model-faults`` runs copies with one planted fault each and fails
unless every copy stops with the expected error.

The figures below come from one ``make model`` run from an empty
``build/model/`` (rumur v2025.02.02, gcc 12.4.0). The message model's time
includes its liveness pass.

============  =========  ===========  ======
model         states     rules fired  time
============  =========  ===========  ======
rlu_messages  219,274    1,121,751    24 s
rlu_pipeline  4,382,280  37,838,770   152 s
============  =========  ===========  ======

With the flush the pipeline model has almost four times the states of the
last ``make model`` run without it (1,152,574 states, 70 s with ``-O2``). Most
of the time goes into evaluating rule guards, so the inputs of one clock are
packed into four rule parameters, and a choice that changes nothing has no
rule of its own. Compiled with ``-O2``, the pipeline checker took 220 s in one
``make model`` run, so the models are now compiled with ``-O3``.

In the last ``make model`` run before the flush, when the controller posted an
invalidation after every ring reset, the message model had 2,439,502 states.
The flush holds the restart's commands until older results are delivered,
which removes most interleavings, even with the larger credit count below.

Sizes
-----

===============================  ======  ==============  ==============
item                             slice   message model   pipeline model
===============================  ======  ==============  ==============
cache sets                       128     1               2
ways                             4       2               2
pending entries                  4       2               2
generation values                16      4               4
ROB entries                      64      2               2
walks (threads and miss queue)   16, 8   one per lookup  2
outstanding commands             8       6               none
cycles to a forced slot          256     none            2
===============================  ======  ==============  ==============

Routes are named by their age, the number of newer versions of the same key.
A switch ages every stored copy, so no absolute version number enters the state.
Leaves, tags and walks are scalarsets, and every idle field is undefined.

Message model
-------------

The controller has three leaf nodes under one parent pointer and one key. An
update writes a free leaf, switches the pointer and posts an invalidation, and
the old leaf is held until that acknowledge. The slice executes the command
queue in order, keeps the pending table in posting order, looks the key up,
walks, fills, sweeps and retires. Both resets can strike in any state.

A ring reset loses the queued and outstanding commands, makes the pending
entries and a blocked invalidation silent, clears the root entry and starts a
flush. The flush steps the generation unless a flush is already running, forces
every lookup to miss and holds command execution. A blocked invalidation still
waits for a free entry and holds later commands as well. A later step clears
the set, and the flush ends once that clear is done and every key taken before
the reset has delivered its result. A core reset ends a running flush. In the
same step as the reset the controller restarts. It sends the newest leaf, the
pointer and then the root entry again, posts no invalidation, and frees the
leaves it holds at the acknowledge of that leaf write. Six credits let one
update be sent while the three restart writes are outstanding.

It checks:

- No result older than a route posted before the key's lookup leaves the slice, and a key looked up after a ring reset returns no route or the route that was newest at the reset, or a newer one (data). The second part holds without any invalidation from the controller.
- No node is released or rewritten while a walk will read it or the pointer selects it (ownership). While the root entry is invalid after a ring reset no lookup walks, so the pointer counts only while the root entry is valid.
- Every acknowledge matches an outstanding command of the same op, only a write passes an earlier invalidation, and no tag from before a ring reset is answered (order).
- Every outstanding command is queued, executing or pending exactly once.
- From every state, all commands can be acknowledged once resets stop (no deadlock, checked as a liveness property).

It leaves out:

- more than one set, so a round is a single read (the pipeline model has rounds over two sets),
- the K1 to K3 stages, which are one step here, with the pointer read taken at K1 (a later read can only return a newer leaf),
- the result port's output register, so a result leaves the ROB and is delivered in one step, which the entries and the flush wait for,
- the ring itself, as acknowledges reach the controller in the step that sends them, with no hop counts, polls or acknowledge queue limits,
- rejected commands and the reserved results other than no-route,
- the time a ring reset is held and the three quiet ring cycles after it, so the reset, its release and the controller restart are one step,
- a command other than a blocked invalidation in execution at a ring reset, which either completes before the reset or is lost (a silent root write is therefore never seen),
- the flush's set clear, which is one step and does not compete with sweeper clears for the write port (the pipeline model has the clear set by set).

Pipeline model
--------------

Each rule is one clock edge with one choice of inputs: a key of either set or
none, a ring command or none, one walk completing, the result port ready or
not, and the ring reset's ``clk`` copy low or not. Key k maps to set k and is
the only key under prefix k. The model has the K1 read with the
write-collision bypass, the K2 tag compare and pending check, the K3 hit,
no-route result or miss push and sweeper clears, fills with the generation
check, the victim counter, the round with its visited vector, the registered
idle-slot address, the forced slot and retirement. A walk returns either the
route current at its push or the newest one, since every check has the form
age at most bound.

The ring commands are route switches, each followed by its invalidation, and
after a ring reset the root entry written again. One root entry serves both
keys. A lookup without it returns no route and does not walk.

The flush follows the sweeper RTL. Every reset cycle sets ``flushing``, holds
the set counter at 0, clears the root entry and captures the ROB allocation
point. The first reset cycle of a flush steps the generation, once even when
an invalidation posts in the same cycle. While ``flushing`` is set every
lookup is forced to miss. After the release, each cycle without a sweeper
clear clears every way of the next set, with the K1 bypass and the fill drop
of any clear. The flush ends one cycle after every set is cleared and the
count of delivered results has reached the captured point. New commands load
only outside a reset and a flush. An invalidation that has not posted at a
reset is either lost, as a queued command is, or posts later, as the command
in execution does. Resets may come in any number, in any state, and may be
held for any number of cycles, including during a flush.

It checks:

- no hit returns a route older than one posted before the key's K1,
- no hit of a key whose K1 comes after a ring reset returns a route older than the newest one at the reset. Keys read during the flush, or while an invalidation from before the reset still waits to post, are checked against that route, and later keys against the posting bound, which is never older,
- when an entry retires, no line of its prefix is older than its route, so no stale fill survives,
- when a flush ends, no line holds a route older than the newest one at the reset,
- no miss finds every walk busy,
- while a round runs, a new set is marked at least every 4 cycles (progress).

It leaves out:

- the core reset and its set clear, so of the three clears that share the write port only the sweeper's and the flush's meet,
- the ring side, whose commands come in as route switches, postings and a root entry write, each in the cycle it takes effect,
- the node writes that restore the trie after a ring reset, as no walk can read them before the root entry is written,
- a node write in execution at a ring reset that completes during the flush. A command takes effect before the reset or, if it is an invalidation, may post during the flush,
- the silent flag and the acknowledges, so silent entries retire like the others,
- the ``clk`` edges from the release of the ring reset to the release of its ``clk`` copy, which is the model's input,
- walk latency, which may be a single cycle,
- the registered form of ``key_ready``, which is computed in the cycle it is used,
- the K4 and K5 output registers, so the ROB head leaves the ROB and is delivered at the port on one edge, and the entries and the flush count that delivery,
- the retirement handshake, so an entry retires in the cycle its conditions hold,
- the need for the forced slot. With two ROB entries and two walks at most two keys are in K1 to K3, so an idle slot comes at least every third cycle. Throughput and progress under a key every cycle are left to the mixed-stream run.

Decisions
---------

These go into the specification.

- The generation counter has more values than the pending table has entries plus one, because a flush steps it too.
- A completing walk writes or drops its fill in the cycle its result enters the ROB.
- A posting records the keys accepted before its cycle, and a key accepted in the posting cycle meets the entry in K1.
- A key that matches any valid entry misses, whether the entry waits, belongs to the running round or is swept.
- A round starts with every valid entry not yet swept. An entry posted while a round runs waits for the next one.
- A set is marked at its K1 read, and only if the round was already running in that cycle, is not ending, and no fill wrote the set in that cycle.
- K2 compares the ways with every valid entry, not only with the members of the round.
- A round ends when every set is marked and no marking read is still in K2 or K3.
- The idle-slot address is registered from the visited vector, so a set may be offered twice.
- Entries retire oldest first, so invalidations are acknowledged in posting order.
- Commands keep executing during the set clear after a core reset, and an entry posted then retires with the others at its end.
- A ring reset starts a flush. Every lookup misses from the reset on, the generation steps once per flush, the sets are cleared after the release, and a miss without a root entry returns 18'h3FFFF.
- A posting in the first cycle of a ring reset and the flush's generation step together step the generation once.
- The flush ends when the clear is done and every key taken before the release has delivered its result at the result port. Commands that arrive after the reset run only then. A core reset ends the flush.
- After a ring reset the controller writes the nodes again before the root entries and posts no invalidation. It may reuse the nodes it held for acknowledges lost in the reset once the first command sent after the reset is acknowledged.

With these rules a read counts for a round only if it is issued at least two
cycles after every entry of the round was posted. It therefore sees any fill
that landed up to the posting, and a later fill of an old route fails its
generation check. Neither the
write-collision bypass nor the rule about a fill in the read cycle is then
needed for coherence. The bypass stays, because the macro returns an unknown
word for a row that is read and written in one cycle.

Counterexamples
---------------

The first pipeline model followed the wording of the specification (Sweeper),
in which each read is compared in K2 with the entries of the current round and
its set is then marked in K3. It failed with ``stale fill survived the round``.
The trace, step by step:

#. A key of set 1 is accepted, reads an empty set in K1 and misses in K2.
#. Its miss is pushed in K3, and a second key of the same set is accepted.
#. The walk fills set 1 with the current route, and a node write switches that route in the same cycle. No invalidation is posted yet, so the fill passes its generation check. The second key reads set 1 in K1 and sees the fill through the bypass.
#. The invalidation enters the empty pending table and opens a round. The second key is in K2 and is compared with no running round, so it clears nothing.
#. In K3 the second key hits the old route, which is allowed because its K1 came before the posting, and marks set 1 as visited in the new round.
#. Idle slots read set 0, the round ends, the entry retires and the acknowledge leaves. Set 1 still holds the old route, and every later lookup of the key hits it.

A first fix carried a round bit from K2 to K3 and marked the set only in the
same round. It failed as well when the bit flipped at every round end, because
a round ending and a second posting in one cycle flipped it back. We adopted
the rules above instead, in which the mark is taken at the read and the round
waits for its marking reads to be compared and cleared. The sweeper RTL already
works this way.

The first message model with the flush kept the old restart order, in which
the controller writes the root entry before the leaf and the pointer. It
failed with ``leaf released while the pointer still selects it``:

#. The controller sends an update (new leaf, pointer, invalidation) and holds the old leaf.
#. A ring reset loses all three before any has run, so the pointer still selects the old leaf. The flush starts and the controller restarts.
#. A core reset ends the flush, and the restart's root write runs. Its acknowledge is the first after the reset and frees the old leaf, which a new lookup can now reach.

In a copy without that check, the data check failed instead. After the
root write a key walks the old pointer, returns the old route and caches it.
The pointer write that follows posts no invalidation, so later keys keep
hitting the old route. With the root entry written last, no key walks before
the pointer is right again.

=======================================  ===========================================  ==============
failing case                             change                                       bench scenario
=======================================  ===========================================  ==============
round starts between K2 and K3           mark at the read in a running round          ``+test=round_edge``, posting swept over the K1 to K3 cycles of a lookup of a cached old route
round bit flipped twice in one cycle     no round bit, round waits for its marks      ``+test=round_edge``, second prefix posted in the cycle the first round ends
root entry restored before the pointer   controller writes the nodes first            ``+test=ring_reset``, reload writes the new trie's nodes before the root entries
=======================================  ===========================================  ==============

Planted faults
--------------

``make -j1 model-faults`` plants each fault below in a copy of its model. In
the run that followed the figures above, every copy stopped with the error
listed, most within seconds. The liveness fault is found only after the whole
state space has been explored. The checker threads race to the first error,
so a fault that breaks two checks is accepted with either.

===============================================  ========  ===============================================================
fault                                            model     error
===============================================  ========  ===============================================================
generation counter with 2 values                 messages  stale result after the posting point
no silent flag at a ring reset                   messages  every outstanding command is queued or pending
retirement without waiting for earlier keys      messages  leaf released under a live walk
silent entries never retire                      messages  every command is acknowledged (liveness)
no generation step at a flush                    messages  stale result after the posting point
generation counter with 3 values                 messages  stale result after the posting point
commands run during a flush                      messages  leaf released under a live walk
flush ends without waiting for older keys        messages  leaf released under a live walk
no forced miss during a flush                    messages  stale result after the posting point
flush ends without clearing the set              messages  stale result after the posting point
restart writes the root entry first              messages  leaf released while the pointer still selects it
generation counter with 2 values                 pipeline  stale fill survived the round, or stale line survived the flush
round ends with a marking read in K2 or K3       pipeline  stale fill survived the round
no forced miss for a pending prefix              pipeline  stale result after the posting point
no idle-slot reads                               pipeline  sweeper makes progress
flush clear dropped under a sweeper clear        pipeline  stale line survived the flush
no generation step at a flush                    pipeline  stale line survived the flush
flush ends without waiting for older keys        pipeline  stale line survived the flush
no forced miss during a flush                    pipeline  stale result after the ring reset
===============================================  ========  ===============================================================

With 3 generation values, two postings and a flush between a key's lookup and
its fill wrap the counter. The two flush faults that run commands too early
are caught when the first acknowledge frees a leaf that a walk from before the
reset still reads.

In the pipeline model, the flush faults are caught as follows. With the flush
clear dropped under a sweeper clear, the K3 clear of one set takes the flush's
turn for a set that holds the old route of a key switched just before the
reset, and the set counter moves past it. Without the generation step, a walk
pushed before a switch whose invalidation has not posted at the reset fills
the old route after the flush has cleared its set. Without the drain, a walk
from before the reset outlives two flushes and two postings, which wrap its
4-value generation, and fills the old route after the second flush has
cleared its set.

The old fault that released the held nodes at the ring reset itself is no
longer in the list, because the flush makes it harmless. Every command sent
after the reset waits until the results of the keys from before it are
delivered, so a reused node is rewritten only after their walks. We ran the
faulty copy outside the make targets with the same rumur options. With 4
credits it found no error (3,685,142 states), and with 6 it stops only with
``model too small: age saturated``, as repeated resets and updates age a
waiting key without bound.
Waiting for the first acknowledge therefore keeps a margin, and the model does
not show that it is needed.

The bench should cover the same ground: ``+test=update`` with four
invalidations posted while one miss is walking (generation width),
``+test=ring_reset`` with a miss walking and an update pending across the reset,
a command arriving during the flush and a sweeper clear in a cycle where the
flush would clear a set (silent entries, the flush and the controller restart), and ``+test=core_reset`` with a fifth invalidation
waiting at the queue head (executed and acknowledged once).

Parked leaves
-------------

A leaf that holds a reserved result code is answered but not filled
(interface, Result codes). Release 1.1 added the rule to patched copies of both
models, and from release 2.0 the models themselves hold it. The figures in this
section come from those copies in release 1.1's commit (``make eco1-model``),
whose model files differ from the present ones in comments only. The figures
of the sections above are release 1.0's models, before parked leaves. On
commit 7ca3aaf, ``make model`` in the CI run ``ci-7ca3aaf`` checked 334,372
and 4,391,496 states in 24 and 182 s, and ``make -j1 model-faults`` stopped all
21 planted faults with their expected errors in 4 minutes 22 seconds, the
parked-leaf faults after 16,050 and 23,987 states.

In the model a leaf write may be parked, which stands for either reserved code.
The controller's update then writes the new leaf parked, switches the pointer,
posts the invalidation and, in the same step, sends the final leaf write for
that leaf with no invalidation. Both words are one route version, so the
ownership check lets the final write pass and a walk may return either word.
A walk that ends in a parked leaf answers but does not fill. A new data check
stops the model when a lookup hits a line that was filled from a parked leaf
once that leaf holds its final word.

The copy had 334,372 states and 1,763,192 rules fired in 29 s at four threads
(``make eco1-model``). A planted fault in which a parked leaf fills, as in
release 1.0, stops with that check after about 16,000 states: the parking
update posts, the sweep runs, a walk fills the parked word, the final leaf is
written and its entry retires, and the next lookup hits the parked word. Every
planted fault of release 1.0's message model is still caught in the copy.

The pipeline model has fills but no leaves. In it a walk that completes
may end in a parked leaf: its result is answered but not filled, and a line
records whether it was filled from one. A new data check stops the model when
a lookup hits such a line. A parked completion takes only the newest route,
since only a fill uses it, and is offered only to a walk that could fill, with
no posting since its K1. The copy had 4,391,496 states and 38,766,525 rules
fired in 200 s at four threads (``make eco1-model``), against 4,382,280 states
in 152 s for release 1.0's (table above): the extra field in every line slows
each state (206 s in the CI run ``ci-d7916e2``). The limit is therefore
450 s in place of release 1.0's 300. A planted fault in which a parked walk fills
stops with the new check, after 21,146 states in the first run and 33,311 in
the CI run, since the four threads race to the first error. Every planted
fault of release 1.0's pipeline model is still caught in the copy.

The models leave out:

- an update of a parked prefix before its final leaf, since the final leaf is
  sent with the parking update (two fuller versions, with the final leaf sent
  at any later time, found no error in 1,710,916 and 982,228 states but took up
  to 157 s),
- the difference between the two reserved codes, and the rewrite of a subtree
  under a parked leaf,
- in the pipeline model, the leaf itself and the control plane's update of
  it, which the message model covers.

Uncached destinations (release 2.1)
-----------------------------------

From release 2.1 a key to 0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4 is answered
but never filled. The copy of both models in ECO 2's patch carries the rule
(``make eco2-model``, with the planted faults in ``make eco2-model-faults``).

In the message model each lookup may go to an uncached destination. Such a key
matches only a line of its own, its walk carries the flag and never fills, and
a hit on such a line stops with "uncached destination answered from the
cache". The model had 506,336 states in 42 s at four threads (run
``eco2-bench``), against 334,372 for release 2.0's, since an uncached key may
walk while the cached key's line is valid. A planted fault that lets an
uncached walk fill is caught after 224 states.

In the pipeline model the key of set 0 goes to an uncached destination and
the key of set 1 to a cached one, fixed at the compare in K2. A free choice
on either key, or on the key of set 0 alone, ran past the 450 s limit at more
than 5.2 million states, twice. The fixed choice gave 1,207,933 states in
98 s at four threads, and its planted fault, an uncached walk that fills, is
caught after 9,208 states; the parked-leaf fault is still caught. So the copy
leaves out a set that holds both kinds of key, whose lines an uncached key
must pass over, and checks the rule's own effects: no fill, no hit, the
collision check and the sweeper with a suppressed fill. Release 2.0's model
checks both sets with cached keys. Of release 2.0's planted faults, every one
is caught in the copy but the collision of a flush clear with a sweeper clear,
which needs lines in both sets and is left to release 2.0's model; the copy's
list drops it, so ``make eco2-model-faults`` runs 22 faults, all caught.
