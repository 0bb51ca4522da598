Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below gives the failing case that showed the fault, its
severity, the fix now in the specification, and the run that covers it.
Runs are the testbench's runs (``test=NAME``), the Murphi models (``make
model``) and the flow's own checks. Findings R1 to R13 came from the first
review of the plan, and S1 to S5 from a second review of the plan and the
requirements. Every testbench run named below passed in the sign-off runs s06 and s07
(bench, 17 of 17 items) and passes in CI, and the Murphi models were last run
with ``make model`` outside CI.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue 5 alone holds one ready segment. It is granted, but the eligibility register still holds the old count, so it is granted again, the count wraps and the dequeue follows an unwritten next pointer.
     - high
     - Eligibility is loaded from the state after the cycle's grant and commit. Assertions: a grant goes only to an eligible queue, and no ready count goes below zero.
     - ``test=basic`` (one queue, one segment at a time), assertions in every run, pipeline model (the fault put back is caught)
   * - R2
     - Queue 4's only segment 12 is sent, released and reused by queue 9. Queue 4's next packet links 12 to a new segment and overwrites queue 9's link word.
     - high
     - A grant of a head that is also the tail empties the queue in that cycle. An enqueue into an empty queue sets the head and writes no link word.
     - ``test=basic`` (alternating single packets on two queues), pipeline model (the fault put back is caught)
   * - R3
     - A 300-byte packet arrives as a 256-byte and a 44-byte burst back to back. The second burst takes its slice index from the queue table before the first burst's tail update lands, and overwrites bytes 176 to 255.
     - high
     - The enqueue unit assigns slices from its own record of the burst in progress and continues from it on the same queue.
     - ``test=basic`` (back-to-back bursts of one packet), pipeline model (data check to 14 cycles)
   * - R4
     - Packets of 129 bytes as 64-byte and 65-byte bursts at two words per cycle. A slot rule with rotation loses cycles and its slice FIFO overflows, while nothing can hold off the PCS.
     - high
     - The write always takes its bank and a colliding read waits, so the receive path never stalls.
     - ``test=fullrate``
   * - R5
     - Writes every other cycle can collide with every read and hold the read rate to 0.5 slices per cycle, below the 0.53 that transmit needs.
     - high
     - The read wins a collision that follows one it lost, and the losing write waits in a two-slice holding register.
     - ``test=fullrate`` (receive valid every other cycle, transmit saturated); the pipeline model's 14 cycles are too short to fill the holding register
   * - R6
     - A 1,024-byte packet has sent two segments when the buffer runs out. No segment is left to carry the error, so the FPGA sees the next SOP on an open packet. The same holds for an SOP on an open packet and for a channel disabled mid-packet.
     - high
     - A close-pending entry per queue, served before the queue's next segment, sent as an 8-byte final burst with EOP_Format 0001.
     - ``test=errors``, ``test=remap``, message model and pipeline model (the fault put back is caught)
   * - R7
     - A ``clk_b`` reset alone while a packet is partly sent drops the FIFO entry, and the rest of the packet goes out with a good EOP, 128 bytes short. A ``clk_a`` reset alone leaves partly sent packets open.
     - high
     - Open-packet bits on both sides. After a ``clk_b`` reset the queue side drops the rest of the packet of each affected queue, and the transmit side, whose record of packets open at the far end survives its own reset, sends the error EOP. After a ``clk_a`` reset the transmit side sends an error EOP on each open channel.
     - ``test=reset_a``, ``test=reset_b``
   * - R8
     - A ``clk_a`` reset alone leaves registers behind a closed clock gate with their counts while the free bitmap clears, so queue 5 later sends reallocated segments.
     - high
     - The clock-gate wrapper opens while its domain is in reset.
     - ``test=reset_a``, the four-state simulation after each reset
   * - R9
     - With clock groups, a Gray pointer bit that lags by more than a period lets the far side read a value that never existed.
     - medium
     - No clock groups. Each crossing has ``set_max_delay -ignore_clock_latency`` of 0.94 ns and ``set_false_path -hold``, each with its reason.
     - timing checks in every mode, the early check in CI
   * - R10
     - The last legal grant goes to a queue whose synchronised XON bit fell a cycle earlier, so an assertion on that bit fires in every XOFF test.
     - medium
     - The assertion checks the grant against the eligibility register and allows one cycle after the synchronised bit falls.
     - ``test=xoff``
   * - R11
     - Queue 5 reaches its level and ``rxfc_xoff[5]`` stops the device's channel 5, while the device keeps sending on the channel that feeds queue 5.
     - medium
     - ``rxfc_xoff[c]`` carries the state of the queue that channel c maps to, and the remap table is one to one.
     - ``test=remap``
   * - R12
     - With 64-byte packets each packet takes a whole segment, so byte levels allow 8 segments per channel and the buffer runs out. A partial tail below the XON level never releases.
     - medium
     - Levels count segments held, the link XOFF follows the free count, and the XON level is at least one segment.
     - ``test=workload``, ``test=remap``
   * - R13
     - About 2,400 ``clk_a`` flops sit 320 um from the ``clk_a`` pin. At the platform's default clock-wire resistance the trunk takes 217 ps and the leaves 130 ps more, at the 350 ps cap.
     - medium
     - Clock wires on M5 and above, a large-buffer trunk along the band, the FIFO storage and read select short of the east edge, balancing on the extracted routed wires, and a frozen aim of 335 ps.
     - ``make check-clock`` on the routed database at every corner, with the latency budget of the latest sink (run f10, with the clock balanced on the routed wires: 326.3 ps and 65.5 ps for ``clk_a`` at the slow corner, 263.7 / 63.6 ps at TT, 234.1 / 68.8 ps at FF; run f5 read 347.1 ps and 91.2 ps, run f2 385.3 ps and 105.9 ps)
   * - S1
     - Packets are open on channels 3, 5 and 7. A control word ends a burst on 3 and opens a burst on 5, and one bit error turns its channel field into 7. The CRC24 failure marks only channel 3, the burst lands in 7's packet, and its own CRC24 passes.
     - high
     - A CRC24 failure ends every packet open on the receive side with an error and drops the burst that the failing control word opens.
     - ``test=errors``
   * - S2
     - Back-to-back 72-byte packets at two words per cycle write banks 0 to 4 with no idle cycle, so a held slice never drains. Reads that win every other collision fill the two-slice holding register and a slice is lost after 34 cycles.
     - high
     - The read wins only while the holding register has a free place, otherwise the write wins.
     - ``test=fullrate``
   * - S3
     - Queue 5 holds a good packet of three segments, one sent. The next packet gets no segment and, as it has no unsent segment, sets close-pending, which cuts the good packet after 128 bytes.
     - high
     - Close-pending is set only when all stored segments of the failed packet have been granted. A packet with no stored segment is dropped and counted.
     - ``test=errors``
   * - S4
     - The FIFO is empty when a 128-byte segment is granted. The transmit unit sends the control word and the first data word, and the next slice is late after a bank collision, leaving no legal output.
     - high
     - A burst starts only when its whole segment is in the FIFO. ``tx_valid`` is high outside reset, with idle control words when no burst is ready.
     - every run (the sink checks ``tx_valid`` and burst lengths)
   * - S5
     - Channel 3's first 64-byte burst of a 192-byte packet is stored and the channel is then disabled and its queue remapped to channel 7. Channel 7's packet continues in the partial tail, and the FPGA receives both as one packet.
     - medium
     - A remap change or disable ends the channel's open packet on its old queue with an error and moves the channel to ``discard``.
     - ``test=remap``
