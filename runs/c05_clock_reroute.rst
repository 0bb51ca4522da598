c05: clock branch nets routed again, and the rail under the banks
=================================================================

Run f8 (record s09) left ``clk_a`` at 371.4 ps of insertion and 101.6 ps of
skew at SS on the final database, against 350 / 80 ps. The late sinks were
under the clock gates of u_qtab rows 19 and 20, and the frozen sign-off run
also read 3.16% of VSS drop and a shift-mode hold miss of -5.6 ps at a
scan-in port. This record gives the cause of each, found on run f8's
databases, and the stage that the flow gained for them.

Clock branch nets on the signal layers
--------------------------------------

The clock path to ``u_qtab.g_row[20].row_ready_three`` at SS on run f8's
final database (extracted wires, no derates):

::

    clkbuf_0_u_qtab.g_row[20].row_clock/Y (BUFx24_ASAP7_75t_SL)    8   58.5 fF  23.9  25.9  1189.7
    clkbuf_2_3_0_u_qtab.g_row[20].row_clock/A (BUFx16f_ASAP7_75t_SL)  213.7  68.0  1257.8
    clkbuf_2_3_0_u_qtab.g_row[20].row_clock/Y                      12    6.6 fF  24.0  33.0  1290.8

The net under the row's clock gate drives eight buffers on both sides of the
link memory. ``make clock-nets`` on the final database:

::

    clknet_0_u_qtab.g_row\[20\].row_clock   33.55  45.01  232.1 um (M3 46.9, M4 62.7, M5 73.1, M6 36.7, M2 12.7), 107 vias, 9 pins
    clknet_0_u_qtab.g_row\[19\].row_clock   29.56  46.53  231.8 um (M3 0.2, M4 10.3, M5 84.6, M6 106.3, M7 30.3, M2 0.1), 111 vias, 9 pins

Of row 20's 232 um, 122 um lie on M2 to M4. The wire leaves the buffer at
(116.4, 40.2) west of the link memory, runs north on M3 into the band under
the banks, east on M2 and M4, and back south on M3 and M5 to the buffers at
(142.2, 34.8) and (169.0, 37.8). The detailed router followed its guides:
the guides of this net in ``5_1_grt.odb`` already hold the same M2 to M4
segments. They come from the global route of the whole block in a session
without Liberty (flow/clock_guides.tcl), where the branch nets competed with
every signal net. M6 over the link memory was not full: 280 of its 656 tracks
between y = 2 and 44 um carry wires at x = 123 um in the final DEF.

Deleted with their guides on run f8's routed database, in a session with
Liberty, the global router routed only the deleted nets, with the rest of
the block in place, and gave them the clock layers:

.. list-table::
   :header-rows: 1

   * - Net
     - Guides before (um)
     - Guides when routed again (um)
   * - ``clknet_0_u_qtab.g_row[20].row_clock``
     - M2 18, M3 49, M4 61, M5 72, M6 37
     - M5 53, M6 106, M7 46
   * - ``clknet_0_u_qtab.g_row[19].row_clock``
     - M4 11, M5 89, M6 107, M7 30
     - M5 75, M6 112
   * - ``clkbuf_0_clk_a_root_twin_net``
     - (as routed: M3 1.3, M4 8.5, M5 68.4, M6 45.0, M7 13.9)
     - M5 35, M6 44, M7 7

On run f8's ``5_2_route.odb``, 73 of the 335 nets between clock buffers and
gates have more than 10 um of wire below M5 (row 20: 122.3 um, row 14:
113.1 um, ``clknet_4_5__leaf_clk_a_root_regs``: 145.7 um).

The rail under the banks
------------------------

The core grid's M5 straps stop at the memories' halo. Under each bank the
VSS straps end at y = 66.443 um, so the VSS rail of the top row (y = 66.96
um) has no via to M5 and is fed only along M1 and M2 from where the banks
end. In run f8 the drop on that rail peaked at 22.1 mV under banks 0 and 1
(x = 56 um), against 3.5 mV on the rail one row lower. Of the 76.6 uW that
sign-off's power analysis puts on the row between x = 30 and 85 um, 64 uW
came from three cells: the clock trunk buffer ``clk_a_trunk_buffer8653``
(30.0 uW), the leaf buffer ``clkbuf_leaf_6_clk_a_root`` (22.1 uW) and the
30-pin inverter ``_49084_`` (12.1 uW).

Scan-in hold in shift mode
--------------------------

The flow's SDC bounds the scan-in ports against a register next to the mean
clock arrival, picked when the tree was built (``u_qtab.g_row[14].
row_ready_three`` in run f8). The u_qtab row branches ended later after
routing, and sign-off, which picks its register on the routed tree
(``u_rx.slice_data[85]``, 187.2 ps at FF in shift mode), read 5.6 ps of hold
miss on ``scan_in[17]`` where the flow's ECO saw its margin met.

The stage
---------

``make route`` now runs two sessions between detailed routing and fill, in
place of the flow's fill step. ``flow/route_clock_eco.tcl`` reads the routed
database and

#. deletes the wires and guides of every net between clock buffers and
   gates with more than 10 um below M5 (``ILKB_CLOCK_REROUTE``);
#. moves clock buffers, and cells that drive 16 pins or more
   (``ILKB_RAIL_FANOUT``), out of the row whose edge lies within 1.1 um
   (``ILKB_RAIL_BAND``) of a memory's lower or upper edge, four rows away,
   and deletes their nets' wires;
#. puts a BUFx2_ASAP7_75t_R at each scan-in port, next to its first load;
#. routes the nets without wires globally and in detail, balances the clocks
   on the new wires as at the end of detailed routing, and writes
   ``5_3_route_rerouted.odb``.

``flow/route_timing_eco.tcl`` then reads that database, takes every net's
guides as its global routes, runs the timing ECO of the end of detailed
routing with margins of 8 ps (setup) and 6 ps (hold), places the fill and
writes ``5_3_fillcell.odb``. The timing ECO runs in a session of its own
because the resizer estimates the nets it touches from their global routes:
in a session that had routed only the deleted nets globally, repair_design
stopped on a net that it had no route for (RSZ-0074).

On run f8's ``5_2_route.odb`` the first session picked 73 clock nets, moved
9 cells (among them the three above) and routed 138 nets again.

Result
------

Run f9 (record s10) ran the stage on run f8's routed database. After the
first session, 7 of the 73 picked nets kept more than 40 um below M5
(``clknet_leaf_8_clk_a_root`` 117.2 um, ``clknet_0_u_qtab.g_row[15].row_clock``
88.5 um), while the branch nets of rows 20 and 19 kept 3.9 and 2.4 um there. Of the nine moved cells
seven stayed out of the row under the banks; the clock trunk buffer and
``clkbuf_leaf_67_clk_a_root_regs`` went back into it when legalised.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run f8
     - Run f9
   * - ``clk_a`` before the routed balancing (insertion / skew)
     - 393.4 / 153.0 ps
     - 342.5 / 70.7 ps
   * - ``clk_a``, final database, ``make check-clock``
     - 371.4 / 101.6 ps
     - 332.3 / 65.4 ps
   * - ``clk_a`` at FF, final database
     - not recorded
     - 247.3 / 70.2 ps
   * - VSS drop (sign-off)
     - 3.16% (22.1 mV)
     - 1.80% (12.6 mV)
   * - hold, shift mode, FF (sign-off)
     - -5.6 ps at ``scan_in[17]``
     - +6.0 ps, not at a scan-in port
   * - setup at SS / hold at FF, functional (sign-off)
     - -0.9 / -0.6 ps
     - +10.2 / +6.0 ps

The worst VSS drop is still on the rail under banks 0 and 1, at the clock
trunk buffer, but at 12.6 mV. The grid itself is unchanged: the rail at the
memory side of that row still has no via to M5.
