Balaton-RLU interface
=====================

The route lookup slice (``rlu_slice``) takes one 44-bit key a cycle from the
parser and returns one 18-bit result per key, in key order, to the next-hop
stage. A key that hits the route cache is answered from it. A key that misses
walks a level-compressed trie held in the node memory. A register ring on its
own clock writes trie nodes and root entries and posts prefix invalidations.
The packet buffer's 320-bit bus passes through the slice in two register
stages.

This note gives everything that is seen at the ports and in the state that the
ring writes. A testbench that drives the ports by these rules and predicts the
results from them should need nothing else. All cycle counts are rising edges
of ``clk`` unless ``ring_clk`` is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - Core clock, 0.943 ns (1.06 GHz).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 4.0 ns (250 MHz), asynchronous to ``clk``.
   * - ``rst_ring_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously.
   * - ``key_valid``
     - in
     - 1
     - A key is offered.
   * - ``key_ready``
     - out
     - 1
     - The slice takes the key offered in this cycle.
   * - ``key_vrf``
     - in
     - 12
     - VRF of the key.
   * - ``key_addr``
     - in
     - 32
     - IPv4 destination address.
   * - ``res_valid``
     - out
     - 1
     - A result is offered.
   * - ``res_ready``
     - in
     - 1
     - The next-hop stage takes the result offered in this cycle.
   * - ``res_data``
     - out
     - 18
     - Result (next-hop index or a reserved code).
   * - ``bus_in``
     - in
     - 320
     - Packet buffer bus, west side.
   * - ``bus_out``
     - out
     - 320
     - ``bus_in`` two ``clk`` cycles later, east side.
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word arrives (``ring_clk``).
   * - ``ring_in_data``
     - in
     - 85
     - Ring word from the previous slice or the controller.
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word leaves (``ring_clk``).
   * - ``ring_out_data``
     - out
     - 85
     - Ring word to the next slice or the controller.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of every clock gate. Held at 0 in
       functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Unused until the chains are stitched in layout.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Constant 0 in the RTL.

The parameter ``THREADS`` sets the number of walk threads (default 18, legal
12 to 24). Each thread walks one miss at a time, and while misses wait every
thread is walking, so exactly ``THREADS`` walks are in flight. Of ``THREADS`` + 1
first-time misses offered back to back to an empty slice, all reading *n*
nodes and no two reading one bank in the same cycle, each of the first
``THREADS`` results leaves at most one level turnaround (4 cycles) after the
one before it, and the last leaves at least 4 *n* cycles after the first.
``THREADS`` changes this count and miss throughput, and nothing else that is
specified here.

Clocks and resets
-----------------

``clk`` clocks everything except the ring stop, which runs on ``ring_clk``.
The two clocks have no phase or frequency relation. The only crossings are
the command and acknowledge FIFOs and the reset synchronizers.

Each reset input enters a synchronizer in its own clock domain, which takes it
asynchronously and passes it on through further flops, so that the slice sees
both the fall and the rise of each reset on a clock edge. A fall takes effect
just after the second rising edge that follows it, or the third when the fall
comes close to an edge, that is within 0.1 ns before or after a rising edge of
its clock. A rise takes effect four or five edges after it. The ring
reset also has a copy in the ``clk`` domain, taken the same way from the ring
side's synchronized reset. Each reset must be held low for at least two cycles
of its own clock. Both clocks must run while either reset is low and after it
rises, because each release is seen in both domains. At power-up both resets
are applied. The behaviour of each reset applied alone is given in
`Resets of one domain`_.

Keys and results
----------------

Both ports use the usual valid/ready transfer. A key is taken at a rising edge
of ``clk`` where ``key_valid`` and ``key_ready`` are both 1, and a result is
delivered at a rising edge where ``res_valid`` and ``res_ready`` are both 1.

* ``key_ready`` comes from a register and never depends on ``key_valid`` in
  the same cycle. The parser may raise or drop ``key_valid`` and change the
  key in any cycle. A key offered while ``key_ready`` is 0 is not taken.
* Once ``res_valid`` is 1 it stays 1, and ``res_data`` stays unchanged, until
  the result is delivered. The only exception is a core reset, which drops
  ``res_valid`` when it reaches the slice (see `Core reset alone (rst_n)`_)
  and discards the result.
* Results leave in the order in which their keys were taken, one result for
  every key taken, whether it hit, missed or ended in a reserved code.
* The slice holds at most 64 keys whose results have not been delivered. With
  ``res_ready`` held at 0 it takes at most 64 keys and then keeps
  ``key_ready`` at 0. After the limit it raises ``key_ready`` again one cycle
  after no more than 62 results are undelivered.
* ``key_ready`` also falls for single cycles when the sweeper forces an idle
  slot (see `Prefix invalidation`_), during a core reset and during the cache
  clear that follows it, and while the miss queue of 8 entries could not take
  every key in the lookup pipeline, which happens only while every thread is
  walking.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the edge that takes a key to the edge that delivers
its result, with ``res_ready`` held at 1 and no older result waiting.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - latency (``clk`` cycles)
   * - cache hit
     - exactly 5
   * - no route (18'h3FFFF) or a root entry with a bad stride (18'h3FFFE),
       both answered without a walk
     - exactly 5
   * - miss that reads *n* nodes, alone in the slice
     - at most 4 *n* + 10
   * - each further node read (level turnaround), alone in the slice
     - exactly 4

The level turnaround is seen at the ports as the difference in latency between
two keys, each alone in the slice, whose walks read *n* and *n* + 1 nodes.
A latency of more than 5 for a key alone in the slice means that it missed.

With ``res_ready`` at 1, a complete result is delivered one cycle after the
result before it, so a hit behind older results leaves 5 cycles after its key
or one cycle after the result before it, whichever is later.

With ``res_ready`` held at 1 the slice sustains:

* 1.0 keys per cycle for a stream offered every cycle in which half the keys
  hit the cache and the misses need at most four trie levels, including while
  narrow prefixes are invalidated,
* at least 0.65 keys per cycle for a stream in which every key misses, needs
  four levels, and the node reads are spread evenly over the eight banks.

Both figures are accepted keys divided by cycles over a measuring window that
starts after the cache and the threads have reached a steady state.

A walk that reads *n* nodes holds its thread for at least 4 *n* + 2 cycles, so
a stream in which every key misses and reads *n* nodes is carried at no more
than ``THREADS`` / (4 *n* + 2) keys per cycle. At the default 18 threads and
four levels that is the key port's 1.0.

Result codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``res_data``
     - meaning
   * - 18'h3FFFF
     - No route. No valid root entry has the key's VRF.
   * - 18'h3FFFE
     - Walk error. A stride of 0 or more than 11, a walk past address bit 0,
       or a ninth level (see `Walk`_).
   * - any other value
     - The leaf's result.

The slice itself produces the reserved codes only in these cases. A leaf may
also hold either value. Such a leaf's value is returned, in key order and
with the latency of any other walk, but it is never filled into the cache, so every later lookup of the key walks the trie again until a
leaf with another value is filled. The control plane relies on this when it
parks a prefix on a reserved code while it rewrites the prefix's subtree, and
then writes the final leaf without posting an invalidation.

Release 1.0 filled such a leaf like any other leaf result, so there a key
kept the reserved answer from the cache after the leaf was rewritten.

Lookup
------

Every key is looked up in the route cache first. A key that hits, and does not
match a pending invalidation, returns the cached result. Otherwise the root
table is searched for the key's VRF and the trie is walked, and the walk's
result is returned and filled into the cache. The root table is read only for
a miss, so a change of a root entry reaches cached keys only through an
invalidation of that VRF (length 0).

A cached result is the result of the walk that filled it. It is returned
until an invalidation that covers the key is posted, the entry is replaced, or
a core reset clears the cache. A no-route answer and a walk error are never
filled, so keys that end in them are always answered from the root table or a
walk. The same holds for a leaf whose value is 18'h3FFFF or 18'h3FFFE (see
`Result codes`_). A leaf with any other value that is
rewritten without an invalidation is still answered from the cache with its
old value, as before.

Destinations that are not cached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1, and in the RTL from release 3.0, a key whose destination
lies in one of these ranges, in any VRF, is answered exactly as any other key
but is never filled into the cache:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - range
     - ``key_addr[31:24]``
     - destinations
   * - 0.0.0.0/8
     - 8'h00
     - 0.0.0.0 to 0.255.255.255
   * - 127.0.0.0/8
     - 8'h7F
     - 127.0.0.0 to 127.255.255.255
   * - 224.0.0.0/4
     - 8'hE0 to 8'hEF
     - 224.0.0.0 to 239.255.255.255

Such a key always misses, since no entry is ever filled for it. Its walk returns
its leaf's result in key order with the latency of any other walk, and every
later lookup of the key walks again. Only the fill is left out: the walk,
the result, the reserved-code rule and a drop of the fill by an invalidation
or a sweeper clear are as for any other key. Its lookup chooses a victim way
and advances the victim counter like any other miss that walks, though
nothing is then written. A suppressed fill writes no way
and takes no part in the collision check of `Requests that meet`_, so a
lookup of the same set in that cycle reads the cache as it stands. The
neighbouring destinations (1.0.0.0, 126.255.255.255, 128.0.0.0,
223.255.255.255 and 240.0.0.0 and above) fill as before.

Releases 2.0 and earlier fill these keys like any other.

Key and cache index
~~~~~~~~~~~~~~~~~~~

The key is ``k[43:0] = {key_vrf, key_addr}``. The cache has 128 sets of four
ways, and the set is

::

   index[6:0] = k[6:0] ^ k[13:7] ^ k[20:14] ^ k[27:21]
              ^ k[34:28] ^ k[41:35] ^ {5'b0, k[43:42]}

A hit needs the full 44-bit key to match a valid way. When more than one way
of a set matches, the lowest way is used. Under the controller's rules all
matching ways hold the same result (see `Requests that meet`_).

A miss chooses its victim way when it is looked up. It takes the lowest way
that was invalid at that lookup. When all four were valid, the way is chosen
by a 2-bit counter that advances on every miss that walks the trie (a
no-route answer or a bad root stride does not move it).

The cache way word is

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63]
     - valid
   * - [62:51]
     - VRF
   * - [50:19]
     - address
   * - [18:1]
     - result
   * - [0]
     - 0

Root table
~~~~~~~~~~

The root table has 16 entries (index 0 to 15) of 28 bits. A key uses the
lowest-index valid entry whose VRF equals the key's VRF. With none, the result
is 18'h3FFFF, without a walk and without a fill.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [27]
     - valid
   * - [26:15]
     - VRF
   * - [14:11]
     - root stride
   * - [10:0]
     - root base (node address)

Node word
~~~~~~~~~

The node memory holds 2048 words of 64 bits, addressed by an 11-bit node
address. The node is kept in bank ``addr[2:0]`` at row ``addr[10:3]``, so
consecutive addresses fall in different banks.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - kind
     - bits
     - field
   * - leaf
     - [63] = 1
     - result in [17:0], other bits ignored
   * - pointer
     - [63] = 0
     - child stride in [14:11], child base in [10:0], other bits ignored

The node memory is not initialised. A walk must reach only nodes that have
been written since power-up.

Walk
~~~~

The walk keeps ``pos``, the number of leading address bits already used, and
``level``, the number of node reads. ``key_addr[31-pos -: s]`` means the
``s`` address bits that follow the first ``pos`` bits, most significant
first. Additions are modulo 2048.

1. Take the root entry's stride ``s0`` and base. If ``s0`` is 0 or greater
   than 11, the result is 18'h3FFFE without a walk and without a fill.
2. Read the node at ``base + key_addr[31 -: s0]``. Set ``pos = s0`` and
   ``level = 1``.
3. If the node is a leaf, the result is its ``[17:0]`` and the walk ends.
4. The node is a pointer with stride ``s`` and base ``b``. If ``s`` is 0,
   ``s`` is greater than 11, ``pos + s`` is greater than 32 or ``level`` is 8,
   the result is 18'h3FFFE and the walk ends.
5. Otherwise read the node at ``b + key_addr[31-pos -: s]``, add ``s`` to
   ``pos``, add 1 to ``level`` and continue at step 3.

A walk therefore reads at most eight nodes. A leaf result is filled into the
cache unless it is dropped (see `Requests that meet`_). A walk error is not
filled, and neither is a leaf whose value is 18'h3FFFF or 18'h3FFFE, nor,
from release 2.1, the leaf of a key in one of the ranges of `Destinations
that are not cached`_.

Ring
----

Every slice is one register stage of a daisy-chained ring. A word taken at
``ring_in`` on a rising edge of ``ring_clk`` leaves at ``ring_out`` after that
edge, one ``ring_clk`` cycle later than it arrived. A slot with
``ring_in_valid`` at 0 is empty. ``ring_out_data`` is not specified while
``ring_out_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [84]
     - ``resp``: 0 for a command, 1 for a response
   * - [83:81]
     - ``hop``
   * - [80:79]
     - ``op``
   * - [78:75]
     - ``tag``, chosen by the controller and returned in the acknowledge
   * - [74:64]
     - ``addr``
   * - [63:0]
     - ``data``

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - op
     - command
     - fields
   * - 0
     - write node
     - ``addr`` is the node address, ``data`` the node word.
   * - 1
     - write root entry
     - ``addr[3:0]`` is the index, ``addr[10:4]`` must be 0. ``data[27]``
       valid, ``data[26:15]`` VRF, ``data[14:11]`` stride, ``data[10:0]``
       base. ``data[63:28]`` is ignored.
   * - 2
     - invalidate prefix
     - ``data[49:38]`` VRF, ``data[37:32]`` length (0 to 32),
       ``data[31:0]`` prefix, of which the bits below the length are ignored.
       ``addr`` and ``data[63:50]`` are ignored.
   * - 3
     - poll
     - No fields. Answered by the ring stop, never queued.

A key matches an invalidation when its VRF equals the invalidation's VRF and
its first ``length`` address bits equal those of the prefix. Length 0 matches
every key of the VRF.

The slice executes commands in the order they arrive, one at a time. Each
command is acknowledged once, at its completion point:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - command
     - completion point
   * - write node
     - The word is written in its bank.
   * - write root entry
     - The entry is written in the root table.
   * - invalidate prefix
     - The invalidation retires (see `Prefix invalidation`_).
   * - rejected command
     - When it reaches execution. Nothing is changed.

The next command starts after a node or root write is in its memory, or after
an invalidation has been posted. The acknowledges of writes therefore leave in
command order, but an invalidation's acknowledge usually follows those of later
commands, and invalidations that retire together may be acknowledged in any
order. The controller matches acknowledges by tag.

A command takes effect for keys within a fixed time. Every key taken 24
``clk`` cycles or more after the command's ring word was sampled at
``ring_in`` sees the command's effect, provided that the command FIFO was
empty when the word arrived, that no ring reset flush was under way and, for
an invalidation, that a pending entry was free. Keys taken earlier may see
the state before or after the command.

Acknowledges and polls
~~~~~~~~~~~~~~~~~~~~~~

An acknowledge is a response word with ``resp`` 1, ``hop`` 0, the command's
``op`` and ``tag``, ``addr`` 0, the status in ``data[1:0]`` and the other data
bits 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - status
     - meaning
   * - 0
     - Done.
   * - 1
     - Rejected: a root write with ``addr[10:4]`` not 0, or an invalidation
       with a length above 32. Nothing is changed.
   * - 2
     - Empty: the answer to a poll when no acknowledge is waiting.

The ring stop treats each arriving slot as follows.

* A command with ``hop`` 0 is taken. Any other command passes with ``hop``
  less one.
* A response passes with ``hop`` plus one, held at 7 once it gets there.
* The oldest waiting acknowledge is inserted into the first free slot, that
  is an empty slot, the slot of a command that is taken or the slot of a poll
  that is taken. A passing command or response is never replaced. An
  acknowledge is queued at its completion point and, with no older one
  waiting, leaves in the first free slot from 3 ``ring_clk`` after it.
* A poll taken with no acknowledge waiting leaves as a response with ``hop``
  0, ``op`` 3, the poll's tag, ``addr`` 0, status 2 and the other data bits 0.
* A taken command whose slot carries no acknowledge leaves an empty slot.

An acknowledge always carries its command's ``op``, 0 to 2, in whichever
slot it leaves, a poll's slot included, and never status 2. An empty response
is the only response with ``op`` 3. The controller tells the two apart by
``op``: the tag of an empty response is the poll's and names no command, so an
empty answer to a poll with the tag of an overdue command is not that
command's acknowledge.

A response therefore reaches the controller with a ``hop`` equal to the number
of slices between its source and the controller, and the controller reads the
source slice from it. Polls are not queued and do not count as outstanding
commands.

The ring can write the node memory and the root table, and neither can be read
back. The slice has no other register that the ring or a port can reach.

Command FIFO and outstanding commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Taken commands other than polls enter a command FIFO of 8 entries, and
completed commands wait for a slot in an acknowledge FIFO of 8 entries. A
command is outstanding from the slot in which the controller sends it until
its acknowledge reaches the controller. The controller keeps at most 8
commands outstanding per slice, so the command FIFO always has room.

A command that arrives while the command FIFO is full breaks this rule. It is
dropped without an acknowledge and nothing else changes.

Prefix invalidation
~~~~~~~~~~~~~~~~~~~

An invalidation is posted when it enters the pending table, which has 4
entries. A fifth invalidation waits at the head of the command FIFO until an
entry is free, and holds every later command behind it.

From the posting point on, every key that matches a pending entry is forced to
miss, so it walks the trie as it is after the command. The sweeper clears the
matching cache entries in rounds over all 128 sets. It reads sets in cycles
without a lookup, and when a round has made no progress for 256 cycles it
holds ``key_ready`` at 0 for one cycle to get an idle slot.

An invalidation retires when its round has visited all 128 sets and every key
taken before its posting point has delivered its result. Its acknowledge is
then sent. With no key offered, the sweeper reads one set every second cycle,
so a round takes at most 256 cycles. An entry posted in the middle of a round
joins the next one, so it retires within 520 ``clk`` cycles of its posting. Under traffic, with ``res_ready`` held at 1, the forced
slots visit a set at least every 257 cycles, so it retires within 66,000
``clk`` cycles (two rounds). A forced read that meets a fill of the same set
does not count as a visit and is repeated, which can stretch this bound.

After an invalidation's acknowledge no key in the slice can still read a node
that the invalidated prefix reached before the command, and no cache entry
filled before the posting point matches it.

Bus pass-through
----------------

``bus_out`` is ``bus_in`` delayed by exactly two ``clk`` cycles: the value
sampled at one rising edge appears at ``bus_out`` after the next rising edge.
The two stages have no reset and no clock gate, so the bus flows unchanged
through a core reset, a ring reset and the cache clear.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Lookup of a set in the cycle that a fill writes it
     - The lookup ignores the way being written and hits on the new entry if
       its key matches. A key offered every cycle therefore hits from the
       first fill on. Seen at the ports, every key of the flow taken after
       its first result has been delivered hits, as long as no invalidation
       is pending and no other key of that set misses.
   * - Lookup of a set in the cycle that the sweeper clears it
     - A way cleared in that cycle counts as invalid. Only entries that match
       a pending invalidation are cleared, and such keys are forced to miss
       anyway, so the result is the same.
   * - Fill against a sweeper clear in the same cycle
     - The fill is dropped. The key misses again next time.
   * - Fill of a key looked up before an invalidation was posted
     - The fill is dropped, because the walk may have read the old trie. The
       result is still delivered.
   * - Two misses of one key in flight
     - Both walk and both fill, possibly into two ways. Both results are
       equal, so the order is free.
   * - Node write against a walk that reads the node
     - The walk reads either the old or the new word. The order is free.
   * - Node or root write against keys in flight
     - Keys taken within the bound given in `Commands`_ see the old or the
       new value, and later keys see the new value.
   * - Invalidation against keys in flight
     - The posting point is the cycle the entry enters the pending table.
       A key whose lookup follows it never returns a result from before the
       command, and every key taken after the bound given in `Commands`_
       follows it. A key looked up before the posting point may return the
       old result, from the cache or from a walk of the old trie, and its
       fill is dropped.
   * - Two valid root entries with one VRF
     - The lower index is used.
   * - Ring write against a thread read of one bank
     - The ring write goes first, and the read waits one cycle for each ring
       write to its bank. Only latency changes.
   * - Ring commands against a core reset
     - Queued commands stay in the FIFO. A command cut short by the reset runs
       again after it, and each command is acknowledged exactly once.

Resets of one domain
--------------------

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``key_ready`` and ``res_valid`` fall just after the second rising edge of
  ``clk`` that follows the fall of ``rst_n`` (the third when the fall comes
  close to an edge), so that edge is the last that can take a key or deliver
  a result. A result delivered up to then is the result of its key, in order.
  A key taken after ``rst_n`` falls gets no result.
* The lookup pipeline, miss queue, threads, reorder buffer, sweeper rounds and
  command execution are cleared at the next edge, the first with both ports
  at 0. A command that completes on an earlier edge is popped and
  acknowledged; one that has not completed runs again.
* After release the slice clears the valid bits of all 128 sets, one set a
  cycle, retires every pending invalidation with its acknowledge (silent
  entries from before a ring reset retire without one), and then raises
  ``key_ready``. With room in the acknowledge FIFO this takes at
  most 160 cycles from the rise of ``rst_n``.
* The node memory, the root table, the command and acknowledge FIFOs and the
  pending invalidations are kept. The command at the head of the command FIFO
  runs again if it had not completed.
* The ring stop keeps working. Commands arriving during the reset are queued
  and executed after it.
* ``bus_out`` keeps following ``bus_in``.

Ring reset alone (``rst_ring_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``ring_out_valid`` falls just after the second ``ring_clk`` edge that
  follows the fall of ``rst_ring_n`` (the third when the fall comes close to
  an edge) and stays 0 until the ring stop leaves reset. Words that leave
  before then are the slice's last words from before the reset, and the
  controller discards responses from the fall on. Words arriving while the
  ring stop is in reset are ignored.
* Both FIFOs and the root table are cleared. Queued commands are lost without
  an acknowledge, and the controller starts again.
* The command in execution may or may not take effect, and is not
  acknowledged. Pending invalidations stay pending and are swept, but retire
  without an acknowledge, so no tag from before the reset is answered.
* Keys are still taken. The reset starts a flush of the route cache: every key
  taken after the reset reaches the ``clk`` domain misses, and the slice
  clears all 128 sets after the release. Until the root entries are written
  again every such key returns 18'h3FFFF, and after they are written only the
  rewritten tables answer, with no invalidation needed. A key taken before the
  reset may return a result from before it.
* Commands that arrive after the release are queued. They run once the flush
  has ended (all sets cleared and every older key delivered, see
  `Flush timing`_) and the command in execution at the reset has finished.
  The command in execution finishes silently at once, except an invalidation
  that waits for a free pending entry, which waits until a silent entry
  retires.
* The node memory is kept. The controller writes a VRF's nodes before its root
  entry, because once the root entry is written keys walk and fill from it,
  and later changes under it need the usual invalidation.
* No command runs before the flush has ended, so the acknowledge of the first
  command sent after the reset also tells the controller that no walk from
  before the reset is left. Nodes that it held for acknowledges lost in the
  reset may then be reused.
* No ring word may arrive at the first five rising edges of ``ring_clk`` after
  ``rst_ring_n`` rises. The sixth edge may carry a word, and it is taken.

Flush timing
^^^^^^^^^^^^

The flush clears one set a cycle, starting at the first ``clk`` edge after the
ring reset's copy in ``clk`` is released. Clears of one write port are ordered
core reset clear, then sweeper clear, then flush clear. A cycle in which a
sweeper clear (an invalidation's clear of matching ways) uses the port
therefore holds the flush at its set, even when both clear the same set, and
the flush clears that set in the next free cycle. Every set is still cleared,
and each such cycle moves the flush end one cycle later. There is at most one
such cycle for every cached entry that matches a pending invalidation.

The flush ends two cycles after the later of its last set clear and the
delivery of the last older key. Older keys are the keys taken before the
release reaches the ``clk`` domain, at most five ``ring_clk`` edges and five
``clk`` edges after ``rst_ring_n`` rises. Until the flush ends every lookup
misses, so a key taken after the flush end is the first that can hit, and it
hits only an entry filled after the flush end, that is after the root entries
have been written again. The acknowledge of the first command that waited for
the flush is queued two cycles after the flush end, so it leaves in the first
free slot from 3 ``ring_clk`` + 2 ``clk`` after the flush end.

With *s* sweeper clears during the flush and the last older key delivered at
*d*, the bounds counted from the rise of ``rst_ring_n`` are:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - event
     - earliest
     - latest
   * - flush end
     - 3 ``ring_clk`` + 132 ``clk``
     - 5 ``ring_clk`` + (134 + *s*) ``clk``, or *d* + 2 ``clk`` if later
   * - first acknowledge
     - 5 ``ring_clk`` + 134 ``clk``
     - the first free slot from 3 ``ring_clk`` + 2 ``clk`` after the
       latest flush end

With ``res_ready`` at 1, *n* older keys whose results are complete when the
set clear ends move the latest flush end to 5 ``ring_clk`` + (136 + *s* +
*n*) ``clk``.

Test
----

``scan_en`` is held at 0 in functional operation. The scan chains are
stitched in layout, so in the RTL ``scan_in`` is unread and ``scan_out`` is 0.
The chains and the shift mode are described in the Balaton-RLU integration
notes, section Scan.
