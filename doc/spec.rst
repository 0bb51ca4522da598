Bantry-ILKB specification
=========================

Bantry-ILKB is an Interlaken rate-matching bridge. It receives packets from a
10G Interlaken PCS (eight lanes of 10.3125 Gb/s, 78.8 Gb/s of payload words)
on ``clk_a``, stores them per channel in a shared buffer of eight SRAM banks,
and sends them on ``clk_b`` to a 3.125G PCS (24 lanes, 71.6 Gb/s) that faces
an FPGA, in bursts of at most 128 bytes. It is one flat block, ``ilkb``, on
ASAP7. The ports and registers are listed in the Bantry-ILKB interface description,
and this document gives the behaviour behind them.

Sizes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - channels held in the tables (``NCH``)
     - 32 by default, 32 to 96 accepted
   * - queues
     - ``NCH``, queue q is channel q on the transmit link
   * - buffer
     - 256 segments of 128 bytes, slice k (16 bytes) of segment s at address s of bank k
   * - link memory
     - 256 words, one for each segment
   * - ``clk_a``
     - 941 ps (1.0625 GHz), receive, queue manager, scheduler, registers
   * - ``clk_b``
     - 1280 ps (781.25 MHz), transmit and calendar intake
   * - ``pclk``
     - 10 ns (100 MHz), APB
   * - resets
     - ``rst_a_n``, ``rst_b_n``, ``presetn``, active low, asynchronous at the pins

The three clocks are mutually asynchronous.

``NCH`` was set from the first synthesis to bring the block nearest its
planned 50,000 cells. The tables cost about 780 cells a channel, and the
first synthesis gave 73,600 cells at 64 channels, so 32 channels give about
49,200. The remap table still accepts any receive channel number, and
channels of ``NCH`` or more are dropped and counted.

Word formats
------------

A word is 64 bits. On both links, two words are carried per cycle, word 0 in
bits 63:0 of the data bus and first in time. A control word is marked by its
``ctrl`` flag and has the Interlaken layout (Interlaken Protocol Definition,
revision 1.2, section on control words):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use in this block
   * - 63
     - control (1)
     - a received control word with bit 63 clear is a protocol error
   * - 62
     - type: burst (1) or idle (0)
     -
   * - 61
     - SOP
     - valid in a burst control word only
   * - 60:57
     - EOP_Format of the burst that this word ends
     - 0000 no EOP, 0001 EOP with error, 1xxx EOP with xxx valid bytes in the last word (000 means 8), other codes are a protocol error
   * - 56
     - reset calendar
     - ignored on receive, sent as 0
   * - 55:40
     - in-band flow control
     - ignored on receive, sent as 0
   * - 39:32
     - channel
     - valid in a burst control word only
   * - 31:24
     - multi-use
     - ignored on receive, sent as 0
   * - 23:0
     - CRC24
     -

Data bytes are packed big-endian: byte 0 of a word is bits 63:56. A packet's
byte n lies in its data word n/8 at byte n mod 8. The bytes of a last word
beyond the valid count are ignored on receive and sent as zero.

CRC24
~~~~~

The CRC24 of a control word covers every data word received (or sent) since
the previous control word and the control word itself, with its CRC24 field
taken as zero. The polynomial is 0x328B63. The register is set to 0xFFFFFF
before the first covered word. Each covered word is shifted in from bit 63
down to bit 0: for each bit ``b``, ``f = crc[23] ^ b``, then ``crc = (crc << 1)
& 0xFFFFFF``, and ``crc ^= 0x328B63`` when ``f`` is 1. The inverted register
(``crc ^ 0xFFFFFF``) is the field value. A control word that directly follows
another covers itself alone. After a reset of the receiving domain, the first
control word covers the data words received before it in that domain.

The reference model computes CRC24 test vectors, which the testbench checks
its own CRC24 against.

Receive path
------------

Receive words
~~~~~~~~~~~~~

``rx_valid[i]`` qualifies word i and ``rx_ctrl[i]`` marks it as a control
word. Any combination of valid words is accepted in every cycle, in the order
word 0, word 1. The receive path never applies back-pressure.

Bursts and packets
~~~~~~~~~~~~~~~~~~

A burst control word (type 1) opens a burst on its channel. The data words
that follow, up to the next control word, are the burst. The next control
word, burst or idle, ends the burst: its EOP_Format says whether the packet
ends, and its CRC24 covers the burst's data. Every control word's CRC24 is
checked, whether or not a burst precedes it.

The burst rules are:

* a burst holds 1 to 32 data words (at most 256 bytes);
* a burst that does not end its packet holds an even number of data words (a
  multiple of 16 bytes), so a slice never spans two bursts of one channel;
* a burst with SOP opens a packet on its channel, and a burst without SOP
  continues the packet open on its channel.

Each receive channel (0 to NCH-1) is in one of three states: ``closed``
(no open packet), ``open`` (a packet is being received), or ``discard``
(the packet was ended with an error before its EOP arrived, and its remaining
bursts are dropped). A burst is handled by the state of its channel:

.. list-table::
   :header-rows: 1

   * - State
     - Burst with SOP
     - Burst without SOP
   * - closed
     - opens a packet
     - dropped, protocol error
   * - open
     - protocol error: the open packet is ended with error, and the burst opens a new packet
     - continues the packet
   * - discard
     - opens a packet
     - dropped, counted as discarded; an EOP returns the channel to closed

Errors
~~~~~~

A packet with an error is delivered with EOP_Format 0001 on its last burst.
The errors are:

* CRC24 mismatch in the control word that ends a burst;
* EOP_Format 0001 received;
* a protocol error: more than 32 data words, an odd number of data words in a
  non-final burst, a burst with no data word, an EOP_Format code that is not
  listed, a control word with bit 63 clear, an SOP on an open packet;
* data lost for lack of a free segment;
* the channel's remap entry changed or disabled while the packet is open.

A control word whose CRC24 fails cannot be trusted, including its channel
field. Then every packet open on the receive side is ended with an error,
each such channel moves to ``discard``, and the burst that the control word
opens, if any, is dropped whole. A control word with bit 63 clear is dropped
and not covered by any CRC24; the burst in progress then ends with a protocol
error.

An EOP_Format other than 0000 in a control word that ends no burst is a
protocol error and is otherwise ignored. Data words outside a burst (after
an idle control word, or after a reset before the first control word) are
covered by the next CRC24, dropped and not counted.

A burst is cut by its 33rd data word, by a control word with bit 63 clear,
or by a remap change of its channel. The packet is then ended with an error,
the rest of the burst is dropped and the channel moves to ``discard``. An
EOP in the word that ends the rest of the burst returns the channel to
``closed``.
A burst with no data word, with an odd number of data words and no EOP, or
with an unlisted EOP_Format code in the word that ends it also ends its
packet with an error and moves the channel to ``discard``. In every case
the words already received are kept, a lone last word included. A control
word whose CRC24 fails opens a dropped burst whatever its type. A burst that
continues a packet goes to the queue that the packet opened on, even if the
remap entry has changed since.

The counters follow these rules. Each received word adds at most one
protocol error. The shape of every burst (more than 32 data words, no data
word, an odd count without EOP) and the EOP_Format of the word that ends it
are checked, for dropped bursts too. Checking stops at the 33rd data word
or at a control word with bit 63 clear, so the rest of that burst is not
checked. The burst that a failing control word opens is not checked,
and the EOP_Format of the word that ends it counts neither a protocol error
nor ``RX_PACKETS``. A burst without SOP on a closed channel counts as a
protocol error and as discarded. A burst on a disabled channel, or on a
channel of ``NCH`` or more, counts as disabled, its shape errors as protocol
errors, and never changes a channel's state. ``RX_PACKETS`` counts every
burst whose ending control word passes its CRC24 with EOP_Format 0001 or
1xxx and no protocol error, except in ``discard``. ``LOST_BURSTS`` counts
every burst that lost data for lack of a free segment, and every later burst
of that packet that carries data, up to its EOP. A loss does not change the
receive channel's state, so the packet's EOP counts in ``RX_PACKETS`` and an
SOP before it is a protocol error.

When a packet is ended with an error before its EOP, the packet's stored data
is kept and its last stored segment carries the error. The rest of the packet
is dropped. How the error reaches the transmit link depends on what is left
of the packet in the buffer:

* if at least one of its segments is still queued, the last queued segment
  is sent as the final burst with EOP_Format 0001;
* if all its stored segments have already been granted, the queue gets a
  close-pending entry, sent as an 8-byte final burst with EOP_Format 0001
  (data bytes zero) before any later segment of the queue;
* if none of its data was stored, nothing is sent for it, and it is counted
  as a lost packet.

Remap table
~~~~~~~~~~~

Receive channel c (0 to NCH-1) maps to queue ``REMAP[c].QUEUE`` when
``REMAP[c].ENABLE`` is set. The reset value maps channel c to queue c, all
enabled. Enabled entries map one to one: a write that would map an enabled
channel to a queue that another enabled channel uses, or to a queue number of
NCH or more, is refused with ``apb_pslverr`` and changes nothing. Bursts on a
disabled channel, or on a channel number of NCH or more, are dropped and
counted.

When a write changes or disables the entry of a channel whose packet is open,
that packet is ended with an error on its old queue (as above), and the
channel moves to ``discard``. A burst in progress on the channel at that
moment is cut and treated the same way. The new mapping applies to the
channel's next burst. Software must disable a channel, and wait for its
queue to empty, before it maps another channel to that queue.

Queue manager
-------------

Segments and slices
~~~~~~~~~~~~~~~~~~~

Packets are stored as 128-byte segments. A segment holds bytes of one packet
only, so a packet of n bytes takes ceil(n/128) segments. Slice k of segment
s (bytes 16k to 16k+15 of the segment) is stored at address s of bank k. The
link word of segment s holds its next segment (bits 7:0), its byte count
(bits 15:8, 1 to 128, with 128 coded as 0), EOP (bit 16) and error (bit 17).

Each queue is a linked list of segments from head to tail. The tail
segment's count and flags are held in the queue table, and its link word is
written, complete, only when a successor is linked while it is still queued.
An enqueue into an empty queue sets the head and writes no link word. A grant
of a segment that is both head and tail empties the queue in that cycle, and
the transmit path takes the segment's count and flags from the grant.

A burst that starts on the queue of the previous burst continues from the
enqueue unit's own record of that burst, because the previous burst's tail
update may not have reached the queue table yet.

Slices are written to the banks as they arrive. A burst's slices become part
of its queue (tail, byte and segment counts, ready count) when the control
word that ends the burst has been checked (the commit). A burst that the
receive side drops sends no slice, so it leaves no segment allocated. A burst
whose ending control word fails its CRC24 is kept, and its packet ends with
an error after it.

A segment is allocated from the free bitmap when a burst's first slice needs a
new segment (the queue's tail is full, has ended its packet, or the queue has
no open packet), and at every 128-byte boundary. Segments are taken lowest
number first. When no segment is free, the rest of the packet is lost: the
packet is ended with an error and counted in ``LOST_BURSTS``. A segment is
released when its last slice has been read for transmission, and can be
allocated again from the second cycle after its release.

Bank access
~~~~~~~~~~~

Each cycle carries at most one slice write and one slice read (one of each in
the same cycle only on different banks). The write takes its bank. A read
whose bank is written in that cycle waits. The read wins the next collision
with a write after one that it lost, as long as the write holding register
(two slices) has a free place; the losing write waits there. A write that
finds both places full wins. The receive path therefore takes every slice at
two words per cycle with no loss, and the read keeps at least 0.6 slices per
cycle under any write pattern at the 78.8 Gb/s lane rate. The link memory
follows the same rule: the enqueue's write takes it and the dequeue's read
waits.

Scheduling
~~~~~~~~~~

A segment is ready when it holds 128 bytes or ends its packet. A queue is
eligible when its channel is XON on the transmit link and it has a
close-pending entry or a ready segment that is not yet granted. The
scheduler grants at most one eligible queue per ``clk_a`` cycle, in
round-robin order starting after the last granted queue. A grant sends one
segment (one transmit burst) or one close-pending entry. The close-pending
entry is served before the queue's next segment. Grants stop while the
transmit FIFO and the dequeue unit hold as much as they can take. A queue
whose granted segment is not its tail is not eligible again until the
segment's link word has given the new head, six cycles after the pick, so
one queue can send at most one segment every seven ``clk_a`` cycles (155
Gb/s, above the transmit link's rate).

Transmit path
-------------

A transmit burst is one segment: 128 bytes if it does not end its packet,
else the packet's last 1 to 128 bytes. Every non-final burst is therefore
exactly 128 bytes. The burst control word carries the queue number as the
channel and SOP on the packet's first burst. The control word after the burst
carries its EOP_Format: 1xxx with the valid bytes of the last word for a good
packet, 0001 for a packet with an error.

The transmit unit starts a burst only when the burst's whole segment is in
the transmit FIFO, so a burst is never interrupted. ``tx_valid`` is high in
every cycle outside a ``clk_b`` reset. When no burst is ready, idle control
words are sent. A control word and data words share a cycle: a burst
control word can be word 1 of a cycle whose word 0 is the previous burst's
last data word, and the control word that ends a burst can be word 0 of the
cycle after the burst's last data word. Words move only in cycles where
``tx_ready`` is high; in a cycle where it is low the outputs hold.

BurstShort (``BURST_SHORT``, 32 bytes after reset, 8 to 64 in 8-byte steps) is
kept after a short final burst: the next burst control word is sent no
earlier than ``BURST_SHORT/8 + 1`` words after the previous burst control
word, with idle control words in between. The transmit unit takes a new
value through its own synchroniser, at a ``clk_b`` edge where no burst waits
and none is in progress. After a ``clk_a`` reset it keeps the value in force
until the close bursts have gone, and then takes the reset value. A one-word last slice in word 0 is
followed by the control word that ends the burst in word 1.

Flow control
------------

Transmit link (from the FPGA)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FPGA's calendar arrives on ``txfc_valid``, ``txfc_first`` and
``txfc_xon``. Each cycle with ``txfc_valid`` high carries one calendar entry
of 16 channels: entry e covers channels 16e to 16e+15, bit i for channel
16e+i, 1 meaning XON. ``txfc_first`` marks entry 0. Entries are counted
from the last ``txfc_first``; entries past channel NCH-1, and entries before
the first ``txfc_first`` after reset, are ignored. After a ``clk_b`` reset
every channel is XOFF until its calendar entry says otherwise.

XOFF latency
~~~~~~~~~~~~

An XOFF is counted from the ``clk_b`` edge at which the input register samples
``txfc_xon``. A burst starts at the ``clk_a`` edge that registers its grant.
No burst starts on the channel later than 9 ``clk_a`` cycles after the
sample. The path is the input register, the per-channel XON register one
``clk_b`` cycle later (1.28 ns), the first synchroniser flop at the next
``clk_a`` edge (up to 0.94 ns of phase), the second synchroniser flop and the
eligibility register. With one more ``clk_a`` cycle for a synchroniser that
resolves late, the last grant comes at most 1.28 + 4 x 0.94 = 5.0 ns after
the sample (5.4 ``clk_a`` cycles). An XON takes the same path, so the queue
is eligible again at most 5.0 ns after the sample and can be granted from
the next ``clk_a`` edge, at most 6.0 ns after it.

At the pins, with the transmit FIFO empty, the dequeue unit idle, no bank
collision and ``tx_ready`` high, the burst control word of a granted 64-byte
segment appears at ``tx_data`` at most 24 ``clk_a`` cycles plus 6 ``clk_b``
cycles (30.3 ns) after the grant. The design takes at most 12 ``clk_a``
cycles from the grant to the FIFO write of the segment's last slice (9 when
the segment is its queue's tail), and at most 5 ``clk_b`` cycles from that
write to the pins. A testbench therefore finds no burst control
word of an XOFF channel at the pins later than 9 x 0.941 + 30.3 = 38.8 ns
after the sample, in a test whose FIFO is empty when the XOFF arrives.

Receive link (toward the 10G device)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow control toward the 10G device counts segments, because a 64-byte packet
holds a whole segment. A queue's held count is the number of segments it
holds: ready, partial tail, and granted but not released. Queue q is XOFF
from the cycle its held count reaches ``XOFF_LEVEL`` until it falls to
``XON_LEVEL`` or below. ``rxfc_xoff[c]`` carries the state of the queue that
enabled channel c maps to, and is high for a disabled channel. The
per-channel outputs are refreshed 16 channels a cycle, so ``rxfc_xoff[c]``
follows its queue's state within NCH/16 + 2 ``clk_a`` cycles.
``rxfc_link_xoff`` rises when the free-segment count falls to
``LINK_XOFF_LEVEL`` or below, and falls when it reaches ``LINK_XON_LEVEL`` or
above.

These counts and the counters follow the words at ``rx_data`` after a fixed
number of ``clk_a`` edges, counted from the edge that samples the word:

.. list-table::
   :header-rows: 1

   * - Event
     - Word
     - Edge
   * - segment allocated
     - the word that completes the slice (its second data word, or the word that ends the burst after a lone last word)
     - 4
   * - free-segment count lowered
     - the word that completes the slice
     - 5
   * - commit, new segments added to the held count
     - the control word that ends the burst
     - 6
   * - queue XOFF state updated
     - the control word that ends the burst
     - 7
   * - ``LOST_BURSTS`` incremented
     - the control word that ends the burst
     - 6
   * - every other counter incremented
     - the word that it counts
     - 4

A release lowers the held count and raises the free-segment count one edge
after it. ``rxfc_link_xoff`` follows the free-segment count two ``clk_a``
cycles after an allocation or release.

The levels leave room for what the 10G device sends after an XOFF. The
device is taken to start new bursts for up to 64 ``clk_a`` cycles after the
XOFF reaches its pin (its calendar delay) and to finish the burst in
progress. At the lane rate that is at most 64 x 2 x 78.8/136 = 74 words,
eight 64-byte packets and one burst of up to 256 bytes in progress, so at
most 10 segments on one queue or on the link. The reset values are:

.. list-table::
   :header-rows: 1

   * - Level
     - Reset value
     - Reason
   * - ``XOFF_LEVEL``
     - 16 segments
     - a queue that reaches it holds two 1 kB packets; 10 more segments fit in the buffer's reserve
   * - ``XON_LEVEL``
     - 8 segments
     - at least one, so a queue holding only a partial tail is released
   * - ``LINK_XOFF_LEVEL``
     - 40 free segments
     - 10 segments of reaction, 4 for bursts in progress on other channels, and margin
   * - ``LINK_XON_LEVEL``
     - 64 free segments
     - hysteresis of 24 segments, about 200 ``clk_a`` cycles of transmit

Rates
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - receive capacity
     - 2 x 64 bit x 1.0625 GHz
     - 136 Gb/s
   * - receive lanes
     - 8 x 10.3125 Gb/s x 64/67
     - 78.8 Gb/s
   * - transmit capacity
     - 2 x 64 bit x 781.25 MHz
     - 100 Gb/s
   * - transmit lanes, so ``tx_ready`` duty
     - 24 x 3.125 Gb/s x 64/67
     - 71.6 Gb/s, 71.6%
   * - 64-byte packet on the link
     - one burst control word and 8 data words
     - 9 words
   * - transmit payload at the lane rate
     - 71.6 x 8/9
     - 63.6 Gb/s
   * - worst segment rate, receive
     - 78.8 Gb/s / (9 x 64 bit)
     - one per 7.8 ``clk_a`` cycles
   * - worst segment rate, transmit
     - 71.6 Gb/s / (9 x 64 bit)
     - one per 8.5 ``clk_a`` cycles
   * - slices per ``clk_a`` cycle needed by transmit
     - 71.6 / 136
     - 0.53

The testbench's workload run sends 64-byte packets on every channel at the
78.8 Gb/s lane rate with a 10G source that obeys ``rxfc_xoff`` by its own
channel numbers, drives ``tx_ready`` at 71.6% duty, and must measure at least
62.0 Gb/s of transmit payload and no lost burst.

Clock domains and resets
------------------------

Each domain has its own reset, synchronised into it by two flops and used
synchronously by every register of the domain, so every flop can be a scan
flop. A reset is seen two to three cycles of its clock after the pin falls,
and released two to three cycles after the pin rises. The clock must run
while the reset is asserted.

Crossings are the transmit FIFO pointers (Gray coded), the per-channel XON
levels, the APB request and acknowledge handshake, the reset-status signals,
``BURST_SHORT`` (each bit through a two-flop synchroniser into ``clk_b``)
and the three resets. Each crossing has a bound of 0.94 ns on its path delay.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone flushes the transmit FIFO from both sides, and the
other domain stops exchanging with it until both are out of reset. Every
packet that was open on the transmit link is then closed, not cut silently.
The transmit unit records which channels have a packet open at the far end
from the control words that have left the pins, and keeps that record through
a ``clk_b`` reset alone. When both domains are in reset at once, the record is
cleared and no close burst is sent after the resets. The far end must then
end every open packet when ``tx_valid`` falls. Resets of the two domains count
as at once when their pins overlap by more than 6 ns, and as apart when one
pin rises more than 6 ns before the other falls; in between, either. Two
``clk_a`` cycles in the reset synchroniser, the ``clk_b`` cycle in which the
``clk_b`` reset samples the ``clk_a`` reset status, the 0.94 ns bound on the
``rst_a_n`` pin and on that status, and the skew of both clocks add up to 5.2
ns at the worst phase.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_a_n`` alone
     - Receive, queue manager, buffer state and registers return to their reset values (remap identity, levels, counters zero): every stored packet is lost. ``rxfc_xoff`` and ``rxfc_link_xoff`` are held high during the reset. The transmit unit finishes every burst that it has started to read from the FIFO, drops the rest of the FIFO, and then sends an 8-byte final burst with EOP_Format 0001 on every channel whose packet is open on the transmit link, each while the calendar holds that channel XON. Receive words are ignored while ``clk_a`` is in reset. An APB access during the reset ends in its first access cycle with ``apb_pslverr``.
   * - ``rst_b_n`` alone
     - The transmit unit, calendar state and FIFO read side are reset, ``tx_valid`` is low and calendar entries are ignored during the reset, and every channel is XOFF after it. What the transmit FIFO and the dequeue unit hold is dropped unsent: at most the FIFO's 16 slices, counting those on their way to it and those in the transmit unit that have not left the pins whole, and four granted segments (two waiting, one at the link-word read and one being read from the banks). The queue manager drops the rest of every packet that was open on the link or had an entry in the FIFO or the dequeue unit when it was flushed, up to its EOP, and queues a close burst for it. After the reset the transmit unit sends an 8-byte final burst with EOP_Format 0001 on every channel whose packet its record holds open at the far end, each while the calendar holds that channel XON. The receive side keeps receiving during the reset.
   * - ``presetn`` alone
     - The APB interface returns to idle. Registers held in ``clk_a`` keep their values.

After either reset the transmit unit's close bursts go out one channel at a
time, in ascending channel order from channel 0, each before any later burst
on its channel. A close waits while the calendar holds its channel XOFF, and the
closes of other channels go on meanwhile. The sweep then comes back to the
channels that it passed over. A FIFO
burst on a channel that still owes its close waits for that close, and the
FIFO behind it waits too. A close burst from the queue side is sent only on a
channel whose packet is open on the transmit link, and is dropped otherwise.
A close owed after one reset is therefore sent once, also when the other
domain is reset before it has left the pins, if the two resets are apart.

The transmit FIFO counts a slice as read only once it has left the pins
whole, the last slice of a burst with the control word that carries its
EOP_Format. A burst whose control word has left the pins and whose end has
not is closed after a ``clk_b`` reset, also when it carries its packet's EOP.
A packet whose only burst had no word at the pins when ``clk_b`` is reset is
lost whole, with no count and no close burst.

Floorplan
---------

The block is a rectangle of aspect 1.6:1, long from west to east along the
data flow, sized for 52% utilisation of the core (cells and macros) at the
floorplan. The size was derived from the netlist of the RTL freeze, with
every flop counted at its scan twin's size: about 7,300 um2 of cells and
11,587 um2 of macros need a core of about 36,300 um2, so 242 x 150 um. The
core is then rounded to whole rows and sites and given a 2.16 um margin.

The outline is frozen at these numbers, and the pin and macro places follow
from it. A later netlist does not move them. The floorplan script prints the
derivation from each new netlist beside the frozen outline, and
``make check-floorplan`` holds the utilisation within one point of 52%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - die
     - 0, 0
     - 246.672, 154.170
     - 246.672 x 154.170 (38,029 um2)
   * - core
     - 2.160, 2.160
     - 244.512, 152.010
     - 242.352 x 149.850 (555 rows)

.. list-table::
   :header-rows: 1

   * - Object
     - Place
   * - data banks (16.72 x 84 um)
     - one row against the north core edge, as four back-to-back pairs with bank 0 at the west end; even banks unmirrored with their pins facing west, odd banks mirrored with their pins facing east
   * - bank channels
     - 12 um between pairs, each serving the two pin edges that face it, under soft placement blockages
   * - link memory (8.36 x 42 um)
     - against the south core edge, centred under the bank row
   * - receive logic, registers
     - west end, full height
   * - queue tables, scheduler, dequeue
     - the band under the bank row
   * - read select, transmit FIFO storage
     - east end of the band, short of the east edge
   * - ``clk_b`` logic
     - east end, full height
   * - pins
     - receive words, ``rxfc_*``, ``clk_a`` and ``rst_a_n`` west; transmit words, ``tx_ready``, ``txfc_*``, ``clk_b`` and ``rst_b_n`` east; APB, ``pclk`` and ``presetn`` north; scan south

Write data run east along the band and up the channels, and read data come
down the channels, since the banks' read-data pins sit at their bottom edge.
Signals route on M2 to M7 (M1 inside cells). The power grid has M1 and M2
rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and M8 and M9 straps
of 1.6 um at 21.6 um that carry the block's supply pins on M9. Each SRAM has
its own M5 grid. Static IR drop must stay within 3% on each rail, with 2.0 mW
for each bank and 0.5 mW for the link memory. The drop of the chip's grid above
the block adds to it, so the 3% is the block's own share.

Clocking
--------

``clk_a`` enters mid-west and ``clk_b`` mid-east. Each tree must reach every
register and SRAM clock pin of its domain with at most 350 ps of insertion
delay and 80 ps of skew at every corner, to balance with the PCS neighbours.
The frozen build aims at 335 ps and 70 ps at every corner, so that 10% more
capacitance on the clock wires still fits.
Clock wires are routed on M5 and above, the leaf nets to the clock pins
included, because a leaf net on M2 and M3 gives its far pins more slew than
the limit allows. The ``clk_a`` trunk runs east along the band in large
buffers. The SRAM clock pins are taken off the tree
while it is built and joined to the register tree after it, so they are
balanced with the flops that launch and capture their data.

Below each clock gate the registers are grouped into leaf clusters of at most
24 registers and 20 um, each on a leaf buffer at its centre, like the free
registers' clusters. After the tree is built, late branches of the ``clk_a``
tree are fed one level higher and early ones one level lower, never across a
clock gate, and a root-level buffer whose load holds the latest branches back
gets a twin beside it that takes half of its branches.

That balancing works on wires estimated from placement, which routing does not
keep. After detailed routing the clock arrivals are therefore timed again on
the extracted wires, at the slow corner and without derates, and clock
buffers are moved one Vt step at a time until every ``clk_a`` sink lies
between 268 and 328 ps and every ``clk_b`` sink between 166 and 226 ps. A
branch that ends late gets a faster buffer (RVT to LVT, LVT to SLVT) and one
that starts early a slower one. A Vt twin has the same outline and pins, so
no wire changes. The window leaves 7 ps of the aim for the timing repair that
follows on the routed block.

The tree is built in LVT. Clock gates stay LVT, and at most a quarter of the
clock buffers may be outside LVT, which covers the routed balancing and the
tree builder's own choice of Vt for a repeater. The Vt mix check counts both
against this rule.

Registers with an enable are clocked through the clock-gate wrapper, an
integrated clock gate whose enable is the functional enable or the domain's
reset and whose test enable is ``scan_en``. Every gate is an ICGx3, because
a row or word gate clocks up to 145 registers. ``pclk`` has 81 flops and needs
no special tree.

Scan
----

Mode ``shift`` runs all three clocks at 10 ns with ``scan_en`` and
``test_mode`` at 1. There are 24 chains, each within one clock domain and
shared in proportion to the flops (about 20 for ``clk_a``, 3 for ``clk_b``,
1 for ``pclk``), so no lockup latch is needed. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` is its end. ``test_mode`` holds the synchronised resets
inactive. Clock gates are opened by ``scan_en``. In functional mode
``scan_en`` and ``test_mode`` are 0. The scan ports stand in the RTL, with
``scan_out`` tied low, and the chains are stitched during layout. In the
routed block ``scan_out[i]`` follows the last flop of chain i in every mode,
and reset need not clear that flop, so ``scan_out`` is undefined in
functional mode until the flop is first written.

Kit update
----------

After sign-off the kit bans every SLVT flop, latch and clock gate and the
three-by-three inverting AND-OR cells, and raises the unit capacitance of M1
to M7 by 10%. The change is taken as an ECO on a copy of the signed-off
routed database, in a build variant of its own.

.. list-table::
   :header-rows: 1

   * - The ECO may
     - The ECO must not
   * - swap a cell for a twin of another Vt with the same outline and pins, never for a banned cell
     - move, remove or resize any cell of the signed-off database
   * - add hold and repair buffers in free sites
     - change a port, pin shape, pin order, the outline or a macro place
   * - route again the nets whose pins changed, and refill
     - change the clock tree, its roots or any register
   * - read the updated extraction rules and layer RC
     - change the function: the netlist stays equivalent to the signed-off one

A banned cell with no allowed twin stops the ECO. The signed-off build bans
both families of three-by-three cells already, so none is expected.
Insertion delay and skew at the updated capacitance must stay within 350 ps
and 80 ps.
