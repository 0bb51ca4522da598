Integration notes
=================

Bantry-ILKB is delivered as one hard block with its own supply pins on M9.
The chip connects it to the 10G PCS on the west edge, the 3.125G PCS on the
east edge, the APB on the north edge and the scan controller on the south
edge. This page gives what the chip needs beyond the interface description.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay at the block's registers
     - Relation
   * - ``clk_a``
     - 941 ps
     - at most 350 ps (aim 335 ps and 70 ps before the kit update), skew at most 80 ps
     - asynchronous to the others
   * - ``clk_b``
     - 1280 ps
     - at most 350 ps (aim 335 ps and 70 ps before the kit update), skew at most 80 ps
     - asynchronous to the others
   * - ``pclk``
     - 10 ns
     - not balanced
     - asynchronous to the others

The chip balances each PCS neighbour's clock against the block's insertion
delay. The three resets are active low and may be asserted and released at any
time, except that the first resets of ``clk_a`` and ``clk_b`` after power-up
must be at once in the sense of the specification (Reset of one domain
alone), which clears the record of packets open at the far end. ``presetn``
has the minimum width that the interface description gives, and each clock
must run while its reset is asserted, because the block samples them. A reset
of one domain alone is allowed in traffic. The interface description lists
what each one does at the ports.

Port budgets
------------

The block's ports are timed against the mean clock arrival at its own
registers, with a BUFx2 driver and a 4 fF load outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``rx_*``
     - input arrives 376 ps after ``clk_a``
   * - ``rxfc_*``
     - output needed 423 ps before the next ``clk_a`` edge
   * - ``tx_valid``, ``tx_ctrl``, ``tx_data``
     - output needed 512 ps before the next ``clk_b`` edge
   * - ``tx_ready``
     - input arrives 640 ps after ``clk_b``
   * - ``txfc_*``
     - input arrives 576 ps after ``clk_b``
   * - APB
     - 5 ns in and out on ``pclk``
   * - scan
     - 5 ns in and out in scan shift, at 100 MHz

Scan
----

There are 24 chains. Chains 0 to 19 hold ``clk_a`` flops, 20 to 22 ``clk_b``
flops and 23 the ``pclk`` flops, so no chain crosses a clock domain and no
lockup latch is needed. The ASAP7 scan flop has only an inverted output, so a
chain inverts its data at every stage. The chain order and lengths are
written by the flow with each build. In shift, ``scan_en`` and ``test_mode``
are 1 and all three clocks run at 10 ns.

``scan_out`` is undefined in functional mode until the last flop of its chain
is first written, so the chip must not use it while ``scan_en`` is low.

Views
-----

``make views`` writes the hand-off views of the signed-off build into
``build/views/base`` and those of the kit-update ECO build into
``build/views/eco``. ``make signoff`` builds them both. None of them is
committed, because every one is rebuilt from the committed files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``ilkb.gds``
     - the final GDS of the build, streamed by the flow with the kit's cell layouts
   * - abstract
     - ``ilkb.lef``
     - ``write_abstract_lef`` on the final database, occupied layers bloated
   * - timing models
     - ``ilkb_slow.lib``, ``ilkb_typical.lib``, ``ilkb_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one session a corner, on sign-off's parasitics of that corner
   * - netlist
     - ``ilkb.v``
     - the final database written as Verilog
   * - parasitics
     - ``ilkb_slow.spef``, ``ilkb_typical.spef``, ``ilkb_fast.spef``
     - sign-off's extraction of the final layout, one file a corner
   * - constraints
     - ``ilkb_func.sdc``, ``ilkb_shift.sdc``
     - each mode's constraints as read on the routed block, written out with resolved values
   * - pin order
     - ``pin_order.csv``
     - edge, order along the edge, layer and centre of every pin

The timing models are written with a BUFx24 driving each input, because
``write_timing_model`` counts the input driver into every input arc. The top
adds its own drivers. Each model is written with only its own corner loaded,
because with several corners in one session the fast view takes the slow
clock-to-output and hides hold misses at the top.

The SRAMs have only a typical timing view, which is used at every corner with
a 10% derate. Every path that starts or ends at an SRAM pin is therefore an
estimate at SS and FF: the bank read paths and bank address, data and enable
inputs in the timing models, and the figures of the targets table that rest
on them (setup and hold slack at SS and FF, and the SRAM clock pins'
insertion delay).

Power
-----

The block is fed over its M9 supply pins. Its static IR drop must stay within
3% on each rail at the workload's power, with 2.0 mW for each bank and 0.5 mW
for the link memory. The chip's own grid drop adds to this, so the chip must
keep its drop up to the block's pins within the rest of its budget.

Software
--------

Software must disable a receive channel and wait for its queue to empty
before it maps another channel to that queue, because enabled remap entries
are one to one. ``BURST_SHORT`` must be written only while no packet is
queued. The flow-control levels take effect at once.
