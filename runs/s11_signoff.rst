s11: run f10, the layout of RTL e938534
=======================================

Run f10 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 1c3d113 (RTL e938534), with an empty build folder, an empty HOME and
8 threads, started from synthesis. The first working session ended while
the second routed ECO's first session (``5_3_route_reroute``) ran, which
stopped the run. Every stage up to ``5_2_route.odb`` was kept, and
``make signoff`` was started again in the same clone after ``git pull`` of
commit 7808a99, whose changes after 1c3d113 are the testbench, design.json's
bench runs, documents and records: nothing that a layout stage reads. Make
went on at ``5_3_route_reroute``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit of its flow
     - Result
   * - synthesis to ``5_2_route`` (detailed routing and the first routed ECO)
     - 1c3d113
     - 51,183 cells after synthesis; placement +10.5 ps, clock tree +4.3 ps,
       global route without overflow, detailed routing without violation;
       after the routed ECO +3.9 ps setup at SS and +3.1 ps hold at FF on
       sign-off's parasitics (record d02)
   * - ``5_3_route_reroute``, first try
     - 7808a99
     - stopped 12 minutes into detailed routing: ``[ERROR DRT-1231] Pin
       u_buf.read_data\[87\]$_DFF_P_/SE does not have access point``
   * - ``5_3_route_reroute``, then every later stage
     - 94731df
     - see below

Second routed ECO
-----------------

The first session picked 61 of the 338 nets between clock buffers (more
than 10 um below M5), moved 10 cells out of the rows beside the banks and
put a delay buffer at each of the 24 scan-in ports. The SE pin of
``u_buf.read_data[87]``, on which the first try stopped, belongs to a net
that the ECO did not touch, in the row into which the ECO moves cells.
Commit 94731df names that pin in ``ILKB_ECO2_EXTRA_PINS``, so its net is
routed again with the others (128 nets), and handles a further stop of the
same kind inside the session. In this run:

::

    ilkb eco2: pin u_buf.read_data\[87\]$_DFF_P_/SE, net net7763, routed again
    ilkb eco2: 128 nets routed again
    [ERROR DRT-1231] Pin u_txfifo.g_entry\[12\].row\[128\]$_DFF_P_/SI does not have access point
    ilkb eco2: try 1 stopped at pin u_txfifo.g_entry\[12\].row\[128\]$_DFF_P_/SI without access point; net net10178 routed again

The first try stopped in the router's third pass (42 violations left after
the second). The second try, in the same session, ended after 64 passes with
26 violations that no pass removed: 14 cut-spacing markers on V3 to V5, six
end-of-line keep-outs, two end-of-line spacings, three metal spacings and one
short on M2, most of them on rerouted clock nets. The stage does not check
the router's count, and wrote its database with them. The timing ECO of the
second session, in a new session, routed the block again incrementally and
ended with no violation after four passes (594, 26, 13, 0). The retry inside
one session is therefore weaker than a new session: a third stop of this
kind should go into ``ILKB_ECO2_EXTRA_PINS`` and the stage should be run
again, rather than be retried in place.

After routing, 32 of the 69 clock nets printed by the stage still had more
than 10 um below M5 (``clknet_0_u_qtab.g_row[16].row_clock`` 71.1 um,
``clknet_0_u_buf.select_clock`` 41.9 um); in run f9 the same step brought
the nets it picked onto M5 to M7 (record c05). The clocks still meet their
limits (below). The clock balancing then read, at SS on the extracted
wires:

::

    ilkb clock balance: clk_a before, latest 330.3 ps, earliest 260.8 ps, skew 69.5 ps, 165 ps outside 268 to 328 ps
    ilkb clock balance: clk_a after, latest 326.3 ps, earliest 260.8 ps, skew 65.4 ps
    ilkb clock balance: clk_b after, latest 223.8 ps, earliest 170.9 ps, skew 52.9 ps
    ilkb clock balance: swaps {L to SL} 2 {L to R} 4

The timing ECO of the second session, on sign-off's parasitics:

::

    ilkb eco: routed, sign-off parasitics: slow, setup WNS 1.4 ps at 0 failing endpoints, hold WNS -5.6 ps at 1 failing endpoints
    ilkb eco: routed, sign-off parasitics: fast, setup WNS 314.6 ps at 0 failing endpoints, hold WNS -9.4 ps at 21 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: slow, setup WNS 7.7 ps at 0 failing endpoints, hold WNS 6.6 ps at 0 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: fast, setup WNS 314.6 ps at 0 failing endpoints, hold WNS 4.5 ps at 0 failing endpoints

It resized 4 cells (3 by Vt) and inserted 51 hold buffers and one slew
buffer. The final database holds 61,631 standard cells (taps and fill not
counted); the whole flow from the restart at ``5_3_route_reroute`` to the
final GDS took 2 h 27 min (11:10 to 13:37).

Sign-off runs
-------------

Both sign-off runs ran inside ``make signoff`` on commit 94731df, whose
pending list still gave run f9's figures in its reasons (the rows, not the
figures, decide the verdict):

::

    SIGNOFF OPEN ilkb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ilkb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen build
     - ECO build
   * - setup/func/SS
     - +7.7 ps, ``u_rx.slice_queue[3]`` to ``u_enq.u_cg_data.u_icg/ENA``
     - +5.4 ps, ``u_free.pending_valid`` to ``u_free.free_segment[2]``
   * - hold/func/FF and hold/shift/FF
     - +4.5 ps, ``u_fc.u_sync_xon.q[16]`` to the SI pin of ``u_qtab.g_row[13].row_ready[7]``
     - +4.2 ps, ``u_enq.bank_write_data[38]`` to ``u_buf.hold0_data[38]``
   * - worst slew / capacitance
     - 287.5 ps at SS (``place6686/A``) / 12.99 fF
     - 314.0 ps at SS (``_51765_/C``) / 14.11 fF
   * - IR drop, VDD / VSS
     - 1.78% / 1.90% (13.3 mV at ``clkbuf_3_2_0_clk_a_root_regs``)
     - 1.84% / 1.96%
   * - ``rtl``
     - 7 of 7 (8,858 of 8,992 registers' next states proved; no difference in 64 random runs of 20,000 cycles)
     - 7 of 7, the same counts
   * - ``crossings``
     - 14 of 14
     - 14 of 14
   * - ``frozen``
     - not applicable
     - 6 of 6, no change
   * - bench, coverage, mutants
     - 17 of 17, 63.62 Gb/s, no lost burst; 100% of lines, 99.671% of branches; 28 of 30 and 18 of 20
     - the same
   * - goals: standard-cell power, placed cells
     - 17.756 mW, 61,631 (limits 15.9 mW, 54,000)
     - 18.044 mW, 61,631

The frozen run took 1,928 s and the ECO build's 2,094 s. Router violations,
GDS DRC markers and LVS mismatches are zero in both. The two goals stay
open, deferred as before; the pending list now gives run f10's figures.

Kit-update ECO
--------------

At the updated rules the frozen database read -17.1 ps of setup at SS on 27
endpoints (hold +7.1 ps at SS, +4.2 ps at FF). ``flow/kit_eco.tcl`` swapped
47 cells to SLVT, after which the flow read +5.4 ps; no pin was over its
slew limit and no hold, slew or capacitance miss was left for buffers.

Clock and own checks
--------------------

``make check-clock`` on the frozen build and ``make eco-checks`` on the ECO
build, insertion / skew in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Frozen SS
     - Frozen TT
     - Frozen FF
     - ECO SS
     - ECO TT
     - ECO FF
   * - ``clk_a``
     - 326.3 / 65.5
     - 263.7 / 63.6
     - 234.1 / 68.8
     - 335.6 / 69.8
     - 270.3 / 66.2
     - 240.2 / 71.6
   * - ``clk_b``
     - 223.8 / 52.9
     - 172.1 / 41.2
     - 143.8 / 34.9
     - 225.2 / 53.1
     - 173.1 / 41.4
     - 144.6 / 35.0

Both builds meet 350 / 80 ps at every corner. The latest ``clk_a`` sink at
SS is ``u_buf.hold0_data[21]`` in both.

Passed in the frozen build: ``check-floorplan`` (aspect 1.600, 52.4% at the
floorplan, chains of 83 to 401 flops), ``check-clock-bad``, ``rtl-floorplan``
(7 of 7), four-state on the RTL (6,403 samples, no miss, 137 s) and on the
final netlist (6,403 samples, no miss, 82 bursts and 42 packet ends at the
transmit pins, 103 s), ``scan-shift`` (24 chains, 8,940 flops, 465 shifts),
``vt-mix`` (6.7% SLVT; 16 SLVT and 10 RVT of 1,207 clock buffers, 2.2%
outside LVT; 92 gates in LVT; no SLVT flop, latch or clock gate),
``own-checks-bad`` and ``kit-update-bad``. In the ECO build ``eco-checks``
passed the clock check at every corner, ``scan-shift`` (24 chains, 8,940
flops), four-state on the final netlist (6,403 samples, no miss),
``vt-mix`` (6.8% SLVT, the same clock cells, no banned cell),
``banned-bad`` and the instance count (47 cells swapped, 16 LVT and 31 RVT
to SLVT, nothing added, removed, resized or moved; 379,326 fill, tap and
decap cells kept).

Views
-----

``make views`` wrote both builds' views, one session a corner (slow, typical,
fast and the shift-mode constraints), with GDS, LEF, netlist, parasitics and
pin order (454 pins). ``make signoff`` ended at 15:07 with no failed step.

The timing models are written with a BUFx24 driving each input. Since
``write_timing_model`` counts an input's driving cell into its arcs, which
at a clock port can make a model's clock-to-output too long and hide hold
misses at the top, the frozen build's fast model was written once more
outside the flow with ``set_input_transition 0`` on every input in place of
the driving cell. Its clock-to-output from ``clk_b`` to ``tx_data[0]`` at
the smallest load is 216.7 ps against 212.0 ps in the delivered model, and
the hold constraint of ``txfc_xon[15]`` 78.0 against 78.3 ps. The delivered
model is therefore 4.7 ps earlier at that output, the side that makes hold
at the top harder, not easier; it is kept. Only this corner and these two
pins were compared.
