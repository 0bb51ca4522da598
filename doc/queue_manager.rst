Queue manager
=============

The queue manager stores received slices in the eight banks, keeps the
per-queue linked lists, picks the next queue to send and moves its segment
into the transmit FIFO. It runs entirely on ``clk_a`` and consists of six
units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ilkb_enq``
     - places each slice, allocates segments, writes banks and in-burst link words, forms the commit of each burst
   * - ``ilkb_qtab``
     - per-queue table in flops, merges grant, head update, commit, close and flush marks on each queue every cycle
   * - ``ilkb_free``
     - 256-bit free bitmap, offers the lowest free segment a cycle ahead
   * - ``ilkb_buf``
     - banks and link memory, the bank access rule, the write holding register, the port registers and the read select register
   * - ``ilkb_sched``
     - eligibility, busy bits and the round-robin pick
   * - ``ilkb_deq``
     - link reads, slice reads, FIFO writes, head updates, releases and the flush handling

Every SRAM input is driven from a port register in ``ilkb_buf``, and every
SRAM output goes through at most an 8:1 AND-OR select into a register. The
write data register drives all eight banks.

Enqueue pipeline
----------------

The receive unit presents at most one slice per cycle, from its output
registers. The enqueue unit places the slice in the same cycle and registers
the bank write. The bank access rule is applied in the following cycle, which
loads the port registers, and the bank is written at the edge after that.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Enqueue side
   * - t
     - slice at the receive unit's outputs, segment and slice index chosen, allocation taken from ``free_segment``
   * - t+1
     - bank write register, bank access rule, port registers loaded (or the slice waits in the holding register)
   * - t+2
     - bank written at the closing edge
   * - e
     - ``end_valid`` at the receive unit's outputs, registered
   * - e+1
     - end matched to its burst record, commit register loaded
   * - e+2
     - commit applied in the queue table at the closing edge

The close vector (``close_valid``, ``close_queues``) takes the same two
registers, so a close and a commit that the receive unit presents in one
cycle reach the queue table in one cycle, commit first.

Slice placement
~~~~~~~~~~~~~~~

A slice is placed from one of two sources. A burst's first slice with SOP
always takes a new segment. Any other first slice continues the packet's
partial tail when there is one, otherwise it takes a new segment. Later
slices of the burst follow the burst's own record, and take a new segment at
each 128-byte boundary. The first slice's source is chosen by queue number in
this order, newest first:

.. list-table::
   :header-rows: 1

   * - Order
     - Source
     - Holds
   * - 1
     - record of the burst in progress or last received
     - its last segment, slices used, lost flag
   * - 2
     - record of the burst before that
     - the same
   * - 3
     - commit register (applied at the end of this cycle)
     - the tail after the commit
   * - 4
     - queue table lookup by ``slice_queue``
     - tail, tail count, open, empty, discard

The records exist because a commit reaches the queue table two cycles after
its end, so a following burst on the same queue may start before the table
shows the previous burst's tail. With two records, the receive unit must
present each burst's end before the first slice of the burst after the next
one, in addition to the interface rule that it comes before any slice of a
later burst on the same queue. An assertion in ``ilkb_enq`` checks this.

A segment's in-burst link word (next segment, count 128, no flags) is written
as soon as the next segment of the same burst is allocated. This includes a
partial tail that a continuing burst fills, because a partial tail is not
ready and so cannot be granted before the commit.

Commit
~~~~~~

The commit carries the burst's first new segment, its last segment, the
number of new segments (0 to 2), the new tail count in bytes, the number of
segments that became ready (0 to 3), and three flags: the packet ends (EOP or
lost data), it ends with an error (error or lost data), and the queue enters
``discard`` (lost data without EOP). An end that matches no record carries no
stored data and is treated as an end of the packet with error when it has
EOP.

Allocation and lost data
~~~~~~~~~~~~~~~~~~~~~~~~

``ilkb_free`` holds the lowest free segment in ``free_segment`` and the
second lowest is computed in parallel, so an allocation in every cycle is
possible. An allocated segment is masked as pending for one cycle and leaves
the bitmap at the next edge, which keeps the late ``allocate`` off the
256-bit encoder. A segment released in cycle r is in the bitmap at r+1 and
can be offered from r+2, so it can be allocated two cycles after its release
is presented. ``free_count`` counts the bitmap and lags allocation by one
cycle.

When a slice needs a segment and none is free, that slice and the rest of the
burst are dropped, and the queue enters ``discard``. Later bursts of the same
packet are dropped up to its EOP. ``count_lost_burst`` counts each burst that
lost or dropped data. The outcome at commit depends on what the packet has
stored:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the burst stored some slices
     - its last segment becomes the tail with EOP and error, and is ready
   * - nothing stored by this burst, the packet's tail is still queued
     - the tail gets EOP and error, and becomes ready
   * - nothing stored by this burst, all stored segments granted
     - close-pending is set
   * - the packet stored nothing at all
     - nothing is queued and no close-pending is set

A close from the receive unit is handled the same way. It acts only on a
queue whose packet is open in the buffer, so a close for a packet that never
stored a segment leaves a good packet queued ahead of it untouched.

Queue table
-----------

Each queue's row sits behind its own clock gate, opened by any update of the
row.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``head``, ``tail``
     - 8 each
     - first and last segment queued (``head`` is stale while the queue is busy)
   * - ``count``
     - 8
     - bytes in the tail, 1 to 128
   * - ``tail_eop``, ``tail_err``
     - 1 each
     - flags of the tail segment
   * - ``empty``
     - 1
     - no segment queued
   * - ``ready``
     - 9
     - ready segments not yet granted
   * - ``held_count``
     - 9
     - segments allocated to the queue and not released (output ``held``)
   * - ``close_pending``
     - 1
     - a close entry is owed before the next segment
   * - ``open``, ``discard``
     - 1 each
     - a packet is open in the buffer, the rest of a packet is being dropped on receive
   * - ``link_open``
     - 1
     - the queue's last written segment had no EOP, so the next one is sent without SOP
   * - ``rest_open``, ``drop``
     - 1 each
     - the packet being granted has more segments to come, those segments are dropped on transmit

The queue table keeps no byte total or packet count beyond the tail count,
because no register or output reads one.

Updates in one cycle apply in this order, each to the result of the one
before:

#. Grant application (registered grant from ``ilkb_sched``). A close-pending
   grant clears ``close_pending`` and ``link_open``. A segment grant
   decrements ``ready``. If the head is also the tail, the queue becomes
   empty now and the link state (``link_open``, ``rest_open``, ``drop``) is
   updated from the tail flags.
#. Head update from ``ilkb_deq`` after a link read, for a granted head that
   was not the tail. It cannot meet a grant of the same queue.
#. Commit. An enqueue into an empty queue sets the head and writes no link
   word. Otherwise, when the burst did not continue the tail, the old tail's
   link word (next, count, EOP, error) is written, because the old tail is
   still queued after step 1.
#. Close (from ``close_apply`` or from a commit that stored nothing but ends
   the packet). A close of a packet that a flush mark is dropping and whose
   close grant has cleared ``link_open`` sets no close-pending, because
   that packet is already closed on the link.
#. Flush mark (sets ``close_pending`` and ``drop``).

``ilkb_qtab`` registers the grant details for ``ilkb_deq`` at the end of the
application cycle: segment (the head), close or segment, single (head equals
tail), the tail's count and flags, ``drop`` (``drop`` and ``rest_open``) and
``sop`` (not ``link_open``).

Scheduling
----------

``ilkb_qtab`` gives the scheduler, per queue, whether the state after the
cycle's updates holds one or at least two grantable units (ready segments
plus close-pending) and whether close-pending is set. The round-robin pick
works on the eligibility register, and the one-hot grant feeds back through
one gate:

.. list-table::
   :header-rows: 1

   * - Granted this cycle
     - Eligibility loaded
   * - no
     - XON, not busy, at least one unit
   * - yes
     - XON, not busy, at least two units, and the grant was a close-pending entry

A segment grant sets the queue's busy bit, and a busy queue is not eligible
until its new head is known. For a head that is also the tail, the bit clears
in the application cycle, so the queue can be picked again two cycles after
the first pick. For any other head, it clears in the cycle after the link
word returns, and the next pick comes six cycles after the first when no
link-memory write is in the way. Close-pending grants do not set the busy
bit.

The priority pointer is a mask of the queues above the last grant, taken from
the same prefix OR that finds the first request. Grants stop while the link
is down and while the two-entry grant queue in ``ilkb_deq`` could not take
the grants already on their way.

Three assertions hold in ``ilkb_sched``: a grant goes only to a queue whose
eligibility register is set, at most one queue is granted, and no queue is
granted more than one cycle after its synchronised XON bit falls. In
``ilkb_qtab`` a segment grant never meets a zero ready count and a release
never meets a zero held count.

Bank access
-----------

The write candidate is the older entry of the holding register, or the
enqueue unit's registered slice when the holding register is empty. Reads
come from ``ilkb_deq`` one slice at a time. Both are registered, so the
comparison of their banks is made on register outputs.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - different banks, or no read
     - both go
   * - same bank, the read has not lost since it last won
     - the write goes, the read waits and is owed the next collision
   * - same bank, the read is owed, the holding register can take the losing write and the incoming slice
     - the read goes, the write waits in the holding register
   * - same bank, the read is owed, the holding register is full and a slice arrives
     - the write goes

The holding register therefore never overflows, and the receive path never
stalls. A read whose slice is a close entry uses no bank and is always
accepted.

The link memory takes the commit's link word first, then an in-burst link
word held from an earlier cycle, then a new in-burst link word. A read is
accepted only in a cycle with no link write pending, so a link word is always
written before any read of it.

Dequeue pipeline
----------------

A grant is picked in cycle g and registered at the closing edge (the grant
edge). The queue table applies it in cycle g+1 and registers the grant
details. The dequeue unit holds up to two grants in its queue, one in the
link stage and one in the slice stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Dequeue side
   * - g
     - pick, grant registered at the closing edge
   * - g+1
     - grant applied in the queue table, grant details registered
   * - g+2
     - link stage loaded and its link read requested (heads that are not the tail), or slice stage loaded (heads that are the tail and close entries)
   * - a
     - slice read accepted, bank port registers loaded at the closing edge
   * - a+1
     - bank read at the closing edge
   * - a+2
     - select register loaded at the closing edge
   * - a+3
     - ``wr_valid`` with the entry, written into the FIFO at the closing edge

The link word is valid two cycles after its read is accepted and is captured
at the end of that cycle. The slice stage takes the entry in the following
cycle, while the link stage
already serves the next grant, so the next segment's link read overlaps the
current segment's slice reads. The head update goes to the queue table in the
same cycle as the slice stage load. The segment is released in the cycle
after its last slice read is accepted.

FIFO writes need credit. A read or close entry is accepted only when
``wr_space`` exceeds the number of entries written in the previous cycle plus
the entries already in the three-stage read pipeline.

Latency
~~~~~~~

Counted in ``clk_a`` edges from the grant edge to the edge that writes the
burst's last slice into the FIFO, with the dequeue unit idle, the FIFO empty
and no collision:

.. list-table::
   :header-rows: 1

   * - Granted segment
     - Edges
   * - 64 bytes, head is the tail
     - 9
   * - 64 bytes, head is not the tail
     - 12
   * - each further slice
     - 1 more
   * - each link-memory write met by the link read
     - 1 more

The specification's bound of 14 edges for a 64-byte segment is met with two
edges to spare.

Flush after a ``clk_b`` reset
-----------------------------

Everything held in the dequeue unit is dropped while ``link_up`` is low, in
the ``flush`` cycle and in the two cycles after it. Dropped means that the
read pipeline is cleared, no more slices are read, and every grant held or
arriving still completes its head update and releases its segment without a
FIFO write. Each queue with a dropped grant or a dropped entry is marked.
With ``flush``, the queues in ``flush_queues`` are marked too, and so is
every queue whose ``link_open`` is set. ``flush_queues`` holds the queue of
every FIFO entry that had not left the transmit pins whole, because
``clk_b`` advances the read pointer that it publishes only as slices leave
the pins (the last slice of a burst with the control word that carries its
format).

A mark sets ``close_pending`` and ``drop``. The close entry is sent first.
Then each segment of the packet that was on the link, as far as its EOP, is
granted and released without a FIFO write. ``drop`` is cleared at that EOP,
or at once by the next segment grant when that segment already starts a new
packet. A marked queue whose packet was complete gets a close entry with no
open packet behind it. The transmit unit pops such an entry unsent, since it
sends a close only on a channel whose packet is open on the link, and it
sends the closes owed after a ``clk_b`` reset from its own record.

Transmit FIFO entries
---------------------

.. list-table::
   :header-rows: 1

   * - Entry
     - ``sop``
     - ``first``, ``last``
     - ``eop``, ``err``
     - ``two_words``, ``last_bytes``
     - data
   * - slice of a segment
     - packet's first segment, on every slice
     - first and last slice of the segment
     - on the last slice only
     - last slice from the count, others 1 and 8
     - the slice
   * - close
     - 0
     - 1, 1
     - 1, 1
     - 0, 8
     - zero
