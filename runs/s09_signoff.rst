s09: run f8, make signoff of the mended RTL
===========================================

Run f8 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit dc993ac (the RTL of record d01, the flow of release 1.1 unchanged)
with an empty build folder and an empty HOME, 8 threads. It started at 15:36
and wrote the final database at about 20:05: synthesis to placement in 24
minutes, the tree stage in 37, global route in 36, and detailed routing with
the clock balancing and the routed ECO in 2 h 47 min. The machine was shared
with testbench builds, mutant runs and CI for most of that time. The
sign-off runs, the kit-update ECO, the own checks and the views were still
running when this record was written, and only the part given below had
reported.

Clock
-----

``make check-clock`` at the tree stage (``4_cts.odb``, placement
estimate) and on the final database, at SS:

::

    4_cts    ilkb clock: clk_a    8011      331.2      268.7     62.5  u_txfifo.g_entry[14].row[140]$_DFF_P_/CLK
    6_final  ilkb clock: clk_a    8011      371.4      269.9    101.6  u_qtab.g_row[20].row_ready_three$_SDFF_PN0_/CLK
    6_final  ilkb clock: FAIL clk_a insertion 371.4 ps is over 350 ps at u_qtab.g_row[20].row_ready_three$_SDFF_PN0_/CLK
    6_final  ilkb clock: FAIL clk_a skew 101.6 ps is over 80 ps
    6_final  ilkb clock: clk_b     763      221.1      175.5     45.6  u_tx.g_skid[0].slot_pair[111]$_DFF_P_/CLK

The clock step of detailed routing (flow/clock_route_balance.tcl) read
``clk_a`` at 393.4 / 153.0 ps on the extracted routed wires and stopped at
365.1 / 97.8 ps after 74 Vt swaps (72 LVT to SLVT, 2 LVT to RVT), when no
further swap helped. Release 1.1 (run f7) read 347.4 / 91.8 ps there and
reached 327.5 / 61.6 ps with 23 swaps.

``make clock-compare`` (tree stage against the final database, SS) puts the
late sinks in the queue-table rows, as in record c04, but further out:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Tree stage (median, ps)
     - Routed (median, ps)
     - Shift (ps)
   * - ``clkbuf_2_3_0_u_qtab.g_row[20].row_clock``
     - 291.7
     - 371.1
     - +79.6
   * - ``clkbuf_2_3_0_u_qtab.g_row[19].row_clock``
     - 318.0
     - 366.7
     - +48.8
   * - ``clkbuf_2_2_0_u_qtab.g_row[30].row_clock_split93``
     - 288.9
     - 327.1
     - +38.2
   * - ``clkbuf_2_2_0_u_qtab.g_row[24].row_clock``
     - 290.7
     - 321.7
     - +30.9
   * - ``clkbuf_leaf_48_clk_a_root_regs`` (ungated registers)
     - 303.5
     - 280.5
     - -23.5

At global route the branch net of row 20 from ``clkbuf_0`` to
``clkbuf_2_3_0`` already showed a 200 ps slew and 67 ps of wire at FF. The
mended RTL adds logic to the transmit unit and the FIFO, which changed the
placement of the band under the banks, and the rows' branch nets there now
run longer than the tree builder estimated. The cause has not been examined
further: ``make clock-nets`` on these leaves stopped on the unescaped
bracket in the instance name, and no fix has been tried.

Timing after the routed ECO
---------------------------

::

    ilkb eco: routed, sign-off parasitics: slow, setup WNS -65.3 ps at 53 failing endpoints, hold WNS 7.7 ps at 0 failing endpoints
    ilkb eco: routed, sign-off parasitics: fast, setup WNS 167.9 ps at 0 failing endpoints, hold WNS -41.2 ps at 111 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: slow, setup WNS -0.9 ps at 1 failing endpoints, hold WNS 12.8 ps at 0 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: fast, setup WNS 165.0 ps at 0 failing endpoints, hold WNS -0.6 ps at 2 failing endpoints

The routed ECO left one setup miss of -0.9 ps at SS and two hold misses of
-0.6 ps at FF on sign-off's parasitics. Release 1.1 ended at +2.0 and +2.1 ps.

Frozen build's sign-off run
---------------------------

::

    PASS  lock, size, structure, placement, design, grid, crossings, equiv, lvs, coverage,
          electrical, parasitics, corners, bench, power, macros, constrained, clocks, exceptions, sdc,
          gatesim (24 of 24), rtl (7 of 7), drc (3 of 3), mutants (2 of 2)
    FAIL  slack        33 of 36 items passed, 622 s
            fail setup/func/SS: -0.000885 ns (at least 0), u_deq.release_queue[0]$_SDFF_PN0_/QN to u_qtab.g_row[27].row_held_count[8]$_SDFF_PN0_/D
            fail hold/func/FF: -0.000571 ns (at least 0), u_qtab.g_row[13].row_ready_two$_SDFF_PN0_/QN to u_qtab.g_row[14].row_ready_one$_SDFF_PN0_/SI
            fail hold/shift/FF: -0.005597 ns (at least 0), scan_in[17] to u_txfifo.g_entry[14].row[129]$_DFF_P_/SI; 5 of 18860 endpoints miss
    FAIL  ir           1 of 2 items passed, 1237 s
            fail drop/VSS: 3.1579 % (at most 3), 22.1 mV at _49084_ (56.187, 66.96)
    OPEN  goals        4 of 6 items passed
            fail cell_power_mw: 17.794 (at most 15.9) [open: ...]
            fail placed_cells: 61814 (at most 54000) [open: ...]
    SIGNOFF FAIL ilkb (not signed off): 25 passed; failed: ir, slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check now passes on the stitched netlist (7 of 7), where in
release 1.1 it failed to pair 4,389 registers (record x01), so the frozen
build's ``tool:`` row has left the pending list. The crossings check passes with ``BURST_SHORT`` as a synchroniser (13 of
13), and ``lock`` passes with the new locked limits. The misses stand in the
pending list with these figures.

The kit-update ECO had swapped its cells (setup at SS +5.1 ps at the updated
rules, hold at FF -6.3 ps at 16 endpoints on the start wires) when the
session ended, before its own routing and sign-off run.

Not run or not known
--------------------


The rest of the frozen build's sign-off run, the kit-update ECO with its
sign-off run, the own checks other than ``check-clock``, and the views of
run f8 had not finished when the session ended, so their results are not
recorded and
``runs/signoff.csv`` still holds run f7's figures. The layout picture is
still run f7's.
