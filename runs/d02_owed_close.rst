d02: a close owed after one reset, lost to a reset of the other domain
=======================================================================

Port-level tests of RTL dc993ac found that a close burst owed after a reset
of one domain was lost when the other domain was reset before the close had
left the pins, in both builds (NCH = 32 and 96). After a ``clk_b`` reset only
the queue manager held the owed close (``row_close_pending``, set by the
flush mark), and a ``clk_a`` reset cleared it. The transmit unit's
``open_channels``, which the close sweep after a ``clk_a`` reset walks, had
been cleared by the ``clk_b`` reset. A close entry already in the FIFO was
dropped with the rest of the FIFO. In the other order a ``clk_b`` reset
cleared the sweep's ``close_owed`` after a ``clk_a`` reset, and the queue
manager, reset before, knew nothing of the packet.

Mend
----

The transmit unit records the packets open at the far end (``far_open``)
from the burst starts and ends that leave the pins. Each pair carries its
events through the skid buffer and the output register, and the record
takes them at every edge where ``tx_valid`` and ``tx_ready`` are high, the
first edge of a ``clk_b`` reset included. Only a reset of both domains
clears the record, told by a new two-flop synchroniser of the ``clk_a``
reset status into ``clk_b``. During a ``clk_b`` reset alone, ``open_channels``
and ``close_owed`` are loaded from the record, so the close sweep sends every
owed close after either reset, each while its channel is XON. A queue-side
close entry for a channel with no open packet is popped unsent, and counts
as sent with the pair pushed beside it so that the FIFO's published read
count stays in order. The queue manager still drops the rest of each flushed
packet. Commits 37c2ca6 and 0bfad3e. The specification (Reset of one domain
alone), the interface's transfer table, the queue-manager description, the
review table (R7) and the crossing list say what the design now does.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Input
     - dc993ac, NCH = 32 and 96
   * - ``close_owed_b_a`` (``xoff``)
     - packet open at the pins on an XOFF channel, ``clk_b`` reset, 1 us later
       ``clk_a`` reset, 1 us later XON, then a new packet
     - ``channel 1: no close burst after XON that follows a clk_b reset and then a clk_a reset``
   * - ``close_owed_a_b`` (``reset_a``)
     - the same with the resets in the other order
     - ``channel 1: no close burst after XON that follows a clk_a reset and then a clk_b reset``
   * - ``close_owed_b_a_xon`` (``reset_b``)
     - channel XON throughout, ``rst_a_n`` falling 2 to 60 ns after ``rst_b_n``
       rises, 61 trials
     - ``channel 2: no close burst with rst_a_n falling 2.00 ns after rst_b_n rose``

Each test expects exactly one close on the channel before its next SOP,
nothing while it is XOFF, and the next packet whole. In a run on dc993ac
that did not stop at the first failure, the XON case lost the close at every
offset from 2 to 14.25 ns at NCH = 32 (all but three) and from 2 to 16 ns at
NCH = 96, wider than the 11 to 13 ns first reported. On commit 1c3d113 the
three tests pass at both sizes, and ``make bench`` and ``make bench-nch96``
pass 17 of 17 items (transmit payload 63.62 Gb/s, no lost burst).

Four-state simulation of the netlist
------------------------------------

Four-state reset simulation of run f9's synthesised, floorplan and final
netlists (RTL dc993ac) failed: ``tx_ctrl`` and ``tx_data`` were unknown at
256.3 ns with ``tx_valid`` high, and ``rxfc_link_xoff`` and ``rxfc_xoff``
from 1,045 ns. The unknowns started in the transmit FIFO's unwritten rows,
which have no reset. Their queue field reached the channel decodes of the
close state while ``rd_valid`` was low, where synthesis had built a term
that meets its own inverse:

::

    _26498_  OA21x2(A1=0, A2=_26495_, B=_26497_)   _26495_ = s, _26497_ = ~s: really 0, simulated x
    _09653_  OA21x2(0, _26498_, 1) -> D of u_tx.close_owed[29]        x at 249.26 ns

All 2,048 values of the 11 unknown row bits give 0 on those D pins, and the
same netlist passed with the rows randomised after 235 ns (three seeds), so
the failure was model pessimism, not a design fault. ``close_owed``,
``close_active`` and ``short_active`` then spread the unknown to the pins,
and through ``wr_space`` to the receive XOFF outputs. The transmit unit now
reads the entry's 18 tag bits as zero without ``rd_valid`` (commit e938534),
which every use of them already required. Four-state simulation of run f10's
synthesised netlist (commit 1c3d113) passes: 6,403 samples, no miss, 82
bursts and 42 packet ends at the transmit pins (2 with error), in 66 s. The
commit message of e938534 quotes the same check on that fix over the RTL of
dc993ac (84 bursts, 44 ends); the two queue-side closes for channels with no
open packet are now popped unsent.

Mutants
-------

The RTL change gives a new draw (``make function``, commit 1c3d113, 5 jobs,
674 s for the mutants): ``all`` and ``control`` pass with survivors 10, 24,
30, 106 and 109. Mutants 10, 30, 106 and 109 are the survivors 10, 29, 105 and
108 of record m03 (the same changes in ``ilkb_buf``, ``ilkb_rx``,
``ilkb_qtab`` and ``ilkb_cg``; in the mutated netlist mutant 30 masks bit 1
of the OR that adds channel 2, as survivor 29 did), and the caught mutants that their proof
scripts reject (90, 4, 96 and 99) kept their numbers. ``make mutant-proofs``
keeps the labels of record m03, since none of the modules that its scripts
read changed. It passed again on commit a6bd459 in 4,228 s (at low priority
beside run f10's detailed routing): every proof holds and every script
rejects its caught mutant. Mutant 24 is new: the transmit unit's
``output_events`` without its ``clk_b`` reset. With ``tx_ready`` low through
a whole ``clk_b`` reset, a burst start held in the output register is then
taken into the far-end record after the reset as if it had left the pins,
and a second ``clk_b`` reset sends a stray close on that channel. The test
``start_held_b`` (run ``closes``) holds a packet's SOP control word at the
pins through a ``clk_b`` reset, releases ``tx_ready`` 0 to 24 cycles after
``tx_valid`` returns, and expects the packet lost whole with no close, also
after a second ``clk_b`` reset. On a copy of the RTL with the mutant put in
by hand it fails at both sizes, and it passes on the RTL. ``make function``
on commit 1ff1839 (5 jobs, 540 s for the mutants) then reads 28 of 30 and 18
of 20 caught, mutant 24 caught by ``test=closes,close_once_b,start_held_b``,
with 100% of lines and 99.671% of branches covered; the survivors are 10, 30,
106 and 109.

::

    NCH = 32  BENCH FAIL at 38457.497 ns: channel 31: burst without SOP on a closed channel
    NCH = 96  BENCH FAIL at 78759.577 ns: channel 95: burst without SOP on a closed channel
