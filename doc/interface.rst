Bantry-ILKB interface
=====================

The block has four functional interfaces, one for each neighbour: the 10G PCS
on the west edge, the 3.125G PCS on the east edge, the APB on the north edge,
and scan on the south edge. The behaviour behind them is given in the
Bantry-ILKB specification. Every input is sampled at the rising edge of its
clock, and every output changes only after a rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_a``
     - in
     - 1
     -
     - west
     - receive and queue clock, 941 ps
   * - ``rst_a_n``
     - in
     - 1
     - async
     - west
     - ``clk_a`` domain reset, active low
   * - ``rx_valid``
     - in
     - 2
     - ``clk_a``
     - west
     - bit i: word i is valid
   * - ``rx_ctrl``
     - in
     - 2
     - ``clk_a``
     - west
     - bit i: word i is a control word
   * - ``rx_data``
     - in
     - 128
     - ``clk_a``
     - west
     - word 0 in bits 63:0 (first in time), word 1 in bits 127:64
   * - ``rxfc_xoff``
     - out
     - NCH
     - ``clk_a``
     - west
     - bit c: XOFF for receive channel c, a level
   * - ``rxfc_link_xoff``
     - out
     - 1
     - ``clk_a``
     - west
     - XOFF for the whole link, a level
   * - ``clk_b``
     - in
     - 1
     -
     - east
     - transmit clock, 1280 ps
   * - ``rst_b_n``
     - in
     - 1
     - async
     - east
     - ``clk_b`` domain reset, active low
   * - ``tx_valid``
     - out
     - 1
     - ``clk_b``
     - east
     - both words valid; high outside a ``clk_b`` reset
   * - ``tx_ctrl``
     - out
     - 2
     - ``clk_b``
     - east
     - bit i: word i is a control word
   * - ``tx_data``
     - out
     - 128
     - ``clk_b``
     - east
     - word 0 in bits 63:0 (first in time), word 1 in bits 127:64
   * - ``tx_ready``
     - in
     - 1
     - ``clk_b``
     - east
     - the PCS takes the words at this edge
   * - ``txfc_valid``
     - in
     - 1
     - ``clk_b``
     - east
     - a calendar entry is present
   * - ``txfc_first``
     - in
     - 1
     - ``clk_b``
     - east
     - the entry is entry 0
   * - ``txfc_xon``
     - in
     - 16
     - ``clk_b``
     - east
     - bit i: channel 16e+i is XON
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB (AMBA APB protocol specification, APB3 transfers)
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - the access was refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - all
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - all
     - south
     - holds the synchronised resets inactive, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - all
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - all
     - south
     - chain outputs (low in the RTL), see below

Each ``scan_out`` bit is driven by the last flop of its chain in the routed
block, in every mode. The stitcher chooses chain ends by place, and reset need
not clear that flop, so in functional mode ``scan_out`` is undefined (it can
be unknown in simulation) until the flop is first written. The top must not
use ``scan_out`` while ``scan_en`` is low. The four-state simulation judges
every other output after reset and leaves ``scan_out`` out in functional
mode. The scan-shift check judges it while ``scan_en`` is high.

Transfers
---------

Receive words are taken in every cycle outside a ``clk_a`` reset, with no
back-pressure. Transmit words move at each ``clk_b`` edge where
``tx_valid`` and ``tx_ready`` are both high, and hold otherwise. A calendar
entry is taken at each ``clk_b`` edge where ``txfc_valid`` is high.

An APB access has a setup cycle (``apb_psel`` high, ``apb_penable`` low)
and an access phase (``apb_penable`` high) that lasts until ``apb_pready`` is
high. A normal access crosses into ``clk_a`` and back, so ``apb_pready`` is
high in the 3rd to 12th access cycle, the first cycle with ``apb_penable``
high being the 1st. A ``presetn`` pulse must span at least two ``pclk``
rising edges. The APB logic leaves its reset at the third ``pclk`` edge after
``presetn`` rises, and an access whose setup is sampled at that edge or later
is served. One whose setup is sampled earlier is refused with
``apb_pslverr``, and ``apb_pready`` is high at the fourth edge. An access
while ``clk_a`` is in reset ends in its first access cycle with
``apb_pslverr``. An access already waiting for ``clk_a`` when ``clk_a`` is
reset is refused with ``apb_pslverr`` once the ``pclk`` side has read the
``clk_a`` reset status low at three edges in a row, and ``clk_a`` does not
serve it. A ``clk_a`` reset that ended before ``clk_a`` took the request is
read low at two edges at most, and that access is served. An access whose
setup is sampled 8 ``pclk`` cycles and 4 ``clk_a`` cycles (84 ns at 100 MHz)
or more after ``rst_a_n`` rises is served: the reset status falls at the
latest 4 ``clk_a`` cycles after ``rst_a_n`` falls, an access waiting then is
refused at the latest 5 ``pclk`` cycles later, and the status is read high 3
``pclk`` cycles after that refusal.

Registers
---------

Registers are 32 bits wide and held in the ``clk_a`` domain, so a ``clk_a``
reset returns them to their reset values. Unlisted addresses read as zero and
refuse writes, both with ``apb_pslverr``. A write to a read-only register is
refused with ``apb_pslverr``, except to the counters.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x494C4B42
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - NCH
     - 7:0 NCH, 16:8 segments (256)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000100
     - 8:0 free segments, 16 ``rxfc_link_xoff``
   * - 0x010
     - ``BURST_SHORT``
     - RW
     - 32
     - 6:0 BurstShort in bytes, a multiple of 8 from 8 to 64, and a write of any other value is refused; written only while no packet is queued
   * - 0x014
     - ``QUEUE_LEVELS``
     - RW
     - 0x00000810
     - 7:0 ``XOFF_LEVEL``, 15:8 ``XON_LEVEL``, in segments; a write is refused unless 1 <= ``XON_LEVEL`` < ``XOFF_LEVEL``
   * - 0x018
     - ``LINK_LEVELS``
     - RW
     - 0x00400028
     - 8:0 ``LINK_XOFF_LEVEL``, 24:16 ``LINK_XON_LEVEL``, in free segments; a write is refused unless ``LINK_XOFF_LEVEL`` < ``LINK_XON_LEVEL`` <= 256
   * - 0x020
     - ``CRC_ERRORS``
     - counter
     - 0
     - control words whose CRC24 failed
   * - 0x024
     - ``PROTOCOL_ERRORS``
     - counter
     - 0
     - protocol errors of the receive link
   * - 0x028
     - ``DISABLED_BURSTS``
     - counter
     - 0
     - bursts dropped on a disabled channel or a channel of NCH or more
   * - 0x02C
     - ``LOST_BURSTS``
     - counter
     - 0
     - bursts that lost data for lack of a free segment
   * - 0x030
     - ``DISCARDED_BURSTS``
     - counter
     - 0
     - bursts dropped because their channel was in ``discard`` or without SOP on a closed channel
   * - 0x034
     - ``RX_PACKETS``
     - counter
     - 0
     - packets whose EOP was received, good or with error
   * - 0x400 + 4c
     - ``REMAP[c]``, c < NCH
     - RW
     - 0x80000000 + c
     - 31 ``ENABLE``, 6:0 ``QUEUE``; a write is refused if ``QUEUE`` >= NCH (even with ``ENABLE`` clear), or if ``ENABLE`` is set and another enabled entry has the same ``QUEUE``

Bits that no field names are ignored on write and read as zero. A refused
write changes nothing. Counters are 32 bits, wrap, and are cleared
by any write, which is not refused. A refused read returns zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - enqueue commit and dequeue grant on one queue in one cycle
     - both apply, merged in the queue table; a grant of a head that is also the tail empties the queue, and the commit then starts it anew with no link word written
   * - bank write and bank read on one bank in one cycle
     - the write takes the bank and the read waits a cycle; after a read has lost once, it wins the next collision while the two-slice write holding register has a free place
   * - link-memory write and read in one cycle
     - the enqueue's write takes it and the dequeue's read waits
   * - allocation and release of segments in one cycle
     - both apply; the released segment can be allocated from the second cycle after its release
   * - a remap write while bursts arrive
     - the write takes effect at one ``clk_a`` edge; a burst whose control word arrives within 4 ``clk_a`` cycles of it may use either mapping (the order is free), and a packet open on the old mapping is ended with an error
   * - two remap writes that would map two enabled channels to one queue
     - served in order; the second is refused
   * - an XOFF and a grant on one channel
     - the grant registered at the edge where the channel's eligibility bit falls is the last one, and its burst is sent
   * - a counter write and an increment in one cycle
     - the write wins; the counter reads 0
   * - an APB access during a ``clk_a`` reset
     - ends in its first access cycle with ``apb_pslverr``; a write changes nothing and a read returns 0
   * - an APB access whose setup cycle is the first ``pclk`` cycle after the ``clk_a`` reset status clears
     - served normally
   * - receive words during a ``clk_a`` reset
     - ignored; the first control word after the reset starts a fresh CRC24
   * - calendar entries during a ``clk_b`` reset
     - ignored; every channel is XOFF until its entry arrives after the reset
   * - a ``clk_b`` reset during a burst at the pins
     - ``tx_valid`` falls and the burst is cut at the pins; the transmit unit closes the packet with an 8-byte error burst after the reset, also when the cut burst carries the packet's EOP
   * - a ``clk_a`` reset while the transmit unit sends a burst
     - every burst that the transmit unit has started to read from the FIFO is finished, the rest of the FIFO is dropped, and every channel with an open packet gets an 8-byte error burst while the calendar holds it XON
