d01: six faults of release 1.1's RTL and their tests
=====================================================

Port-level tests of the RTL of release 1.1 (commit 81570ea) found six faults
in the handling of resets, close bursts and lost segments. Each now has a
test in the project's testbench, and the RTL of commit dc993ac mends each
cause. The tests share the existing runs, since sign-off allows twelve: a
run can name several tests (``+test=reset_b,close_cut_b``), and every test
after the first starts from a reset of all three domains.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Fault in 81570ea
     - Mend in dc993ac
   * - ``close_cut_b`` (``reset_b``)
     - A burst that carried its packet's EOP and that the transmit unit had
       read whole was cut at the pins by a ``clk_b`` reset and never closed.
       The flush covered FIFO entries that ``clk_a`` still counted as unread
       and queues with ``link_open`` set, and neither held that burst.
     - The FIFO publishes as read only the slices that have left the pins
       whole (``ilkb_tx`` counts them in ``unsent``, the last slice of a
       burst until the control word with its format has gone), so the flush
       and the FIFO space count them as unread.
   * - ``apb_refuse_a`` (``regs``)
     - A write set up just after a short ``clk_a`` reset was served by
       ``clk_a`` and then refused on the ``pclk`` side, which read the
       reset's low ``clk_a_up`` late.
     - A request in flight is refused only on the third low reading in a
       row. A reset before ``clk_a`` took the request reads low twice at
       most, while one during the access keeps ``clk_a_up`` low until the
       request falls.
   * - ``burst_short_a`` (``reset_a``)
     - ``BURST_SHORT`` reached the transmit unit's start decisions with no
       synchroniser, and a ``clk_a`` reset changed it while ``clk_b`` sent.
     - ``ilkb_tx`` keeps its own copy through a two-flop synchroniser per
       bit, taken after two equal samples while no burst waits and no close
       is owed. The crossing entry is now a synchroniser.
   * - ``close_xoff_a`` (``xoff``)
     - The close sweep after a ``clk_a`` reset sent closes to channels that
       the calendar held XOFF.
     - The sweep keeps the channels that owe a close (``close_owed``), sends
       a close only while ``clk_b``'s own XON bit is set, passes over the
       others and comes back to them. A FIFO burst waits only for the close
       of its own channel.
   * - ``close_once_b`` (``closes``)
     - After a ``clk_b`` reset had closed a packet, the receive side's later
       end of that packet set close-pending again and sent a second close.
     - ``ilkb_qtab`` sets no close-pending from the receive side for a
       packet that is being dropped and is no longer open on the link.
   * - ``lost_segment`` (``errors``)
     - A packet cut for lack of a segment sent its last stored segment 8
       bytes short, because the dropped one-word slice set the record's
       one-word flag.
     - Only a stored slice sets ``current_one_word``.

The bench with these tests, on the RTL of 81570ea and on that of dc993ac
(``signoff run signoff/ilkb.toml --only design,bench``, testbench of commit
bfb0fd0):

::

    81570ea  FAIL  bench        11 of 17 items passed, 95 s
        fail run/test=errors,lost_segment: ... channel 31: packet 00010105 ended with an error after 120 bytes, at least 128 stored
        fail run/test=regs,apb_refuse_a: ... QUEUE_LEVELS write set up 2.16 ns after a 4-cycle clk_a reset was refused, then reads 00000438
        fail run/test=xoff,close_xoff_a: ... burst on channel 2 at 15998.617 ns, XOFF sampled at 15966.617 ns
        fail run/test=reset_a,burst_short_a: ... burst control words 5 words apart, BurstShort 64 bytes
        fail run/test=reset_b,close_cut_b: ... channel 12: packet cut by the clk_b reset not closed by an 8-byte error burst
        fail run/test=closes,close_once_b: ... channel 3: burst without SOP on a closed channel
    dc993ac  PASS  bench        17 of 17 items passed, 96 s
             figures: bench_tx_payload_gbps=63.62 bench_rx_lost_bursts=0

The workload's payload is unchanged at 63.62 Gb/s, so the slices that the
FIFO now counts until they leave the pins cost no throughput.

What the tests do not show
--------------------------

``burst_short_a`` checks the visible result, a burst control word earlier
than ``BURST_SHORT`` allows after a ``clk_a`` reset. The crossing itself
cannot show in a two-state simulation. It catches the fault in 27 of its 48
trials on 81570ea.

In ``close_cut_b`` a burst none of whose words reached the pins may be lost
whole with no close, as the specification allows. The check does not demand
a close there, and the mended design can still send one, which the far end
discards.

The mend of ``apb_refuse_a`` differs from simply holding ``clk_a_up`` low
until ``pclk`` has seen it low. That handshake leaves the same race when two
``clk_a`` resets come closer than two ``pclk`` cycles, because ``pclk`` can
then raise a request on the short high between them.

NCH = 96
--------

The testbench reads NCH from the CONFIG register. ``make bench-nch96`` runs
the same twelve runs on a copy of the project whose top defaults to 96
channels, outside CI. On commit a375c3b three runs missed there, on both
RTLs: ``regs`` sent its bursts for a channel past the table to channel 70,
which is an enabled channel from NCH = 71 up; ``closes`` runs two trials per
queue and reached the 60 us watchdog; and ``reset_b`` matched a 1-byte
packet, whose one word cannot name its packet, to an earlier packet that a
``clk_b`` reset had cut at the pins. That last miss was traced with an
instrumented copy of the testbench: the block closed the cut packet and
dropped its rest up to the EOP as specified, but the default sink forgot a
burst cut at the pins. Commits 2137f60, 23dc001 and f53e67d mend the three
in the testbench: ``regs`` uses channels NCH and 255, the watchdog of
``closes`` grows with NCH, and ``reset_b`` runs with the exact sink, which
owes a close to every burst cut at the pins and takes a packet cut in its
first burst off its queue.

The final testbench (commit f53e67d) on both RTLs:

::

    RTL        NCH  bench
    81570ea    32   FAIL 11 of 17 (the six runs with new tests, as above)
    81570ea    96   FAIL 11 of 17 (the same six runs)
    dc993ac    32   PASS 17 of 17, coverage 100 % of lines and 99.658 % of branches,
                    mutants 28 of 30 and 18 of 20
    dc993ac    96   PASS 17 of 17 (the runs take 44 s in all, which the command notes)

One check became narrower in the sink's matching: a packet under 4 bytes
that ends good in its first burst must also have the expected length to be
taken for the packet at the head of its queue. A packet cut short to under 4
bytes with a good end, on a queue that also lost a later packet of that
length and first bytes, would now pass unseen. A burst cut at the pins
before any of its data words left cannot be matched to its packet at the
cut, and that packet stays allowed to be absent.
