s08: run f7, make signoff of the routed clock balancing
========================================================

Run f7 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit f7e1e4c with an empty build folder and an empty HOME, 8 threads, on
the machine of run f6. It started at 21:33 and wrote the final database at
23:45 and its report at 23:49: synthesis, floorplan and placement in 13
minutes, the tree stage in 22, global route in 14, and detailed routing with
the clock balancing and the routed ECO in 82. The frozen build's sign-off
run, the kit-update ECO and the own checks followed inside the same
``make signoff``.

Two earlier starts on commit 5f84844 were stopped during synthesis: the
first had been given an empty environment, and the second was stopped once a trial on run f6's database showed that its clock step read
the swap list as a Tcl list and so could not find names with escaped
brackets (record c04). Commit f7e1e4c reads the list by pattern.

Clock balancing on the routed wires
-----------------------------------

From the detailed-route log of run f7:

::

    ilkb clock balance: clk_a before, latest 347.4 ps, earliest 255.6 ps, skew 91.8 ps, 4478 ps outside 268 to 328 ps
    ilkb clock balance: clk_a round 4, 3 of 4 swaps kept, latest 327.5 ps, earliest 265.9 ps, skew 61.6 ps, 2 ps outside
    ilkb clock balance: clk_b before, latest 225.3 ps, earliest 150.1 ps, skew 75.2 ps, 16 ps outside 166 to 226 ps
    ilkb clock balance: swaps {L to SL} 18 {L to R} 5
    ilkb eco: 23 clock buffers swapped to another Vt
    ilkb eco: routed, sign-off parasitics: slow, setup WNS -19.7 ps at 23 failing endpoints, hold WNS 7.3 ps at 0 failing endpoints
    ilkb eco: routed, sign-off parasitics: fast, setup WNS 352.1 ps at 0 failing endpoints, hold WNS -8.2 ps at 126 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: slow, setup WNS 2.0 ps at 0 failing endpoints, hold WNS 7.2 ps at 0 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: fast, setup WNS 353.4 ps at 0 failing endpoints, hold WNS 2.1 ps at 0 failing endpoints

The routed ECO starts from fewer hold misses than in run f6 (126 endpoints at
-8.2 ps against 191 at -14.0 ps) and ends at +2.0 ps of setup and +2.1 ps of
hold on sign-off's parasitics (run f6: +2.2 and +2.9 ps).

Frozen build
------------

``make check-clock`` on run f7's final database:

::

    ilkb clock: clk_a    8011      327.4      266.5     60.9  u_qtab.g_row[6].row_ready[7]$_SDFF_PN0_/CLK
    ilkb clock: clk_b     687      225.3      172.9     52.5  u_tx.g_skid[1].slot_pair[61]$_DFF_P_/CLK
    ilkb clock: PASS at the slow corner
    (TT: clk_a 264.2 / 56.1 ps, clk_b 174.0 / 45.6 ps; FF: clk_a 230.7 / 57.1 ps, clk_b 145.5 / 43.0 ps; PASS at both)

.. list-table::
   :header-rows: 1

   * - ``clk_a`` (ps)
     - SS
     - TT
     - FF
   * - run f5 (record s07)
     - 347.1 / 91.2
     - 277.3 / 74.0
     - 238.3 / 65.9
   * - run f7
     - 327.4 / 60.9
     - 264.2 / 56.1
     - 230.7 / 57.1

The SRAM clock pins read 266.5 ps (link memory) to 295.3 ps (bank 0) at SS.
``make vt-mix``: SLVT 6.0% of cells, no SLVT flop, latch or clock gate; of
the 1,200 clock buffers 5 are RVT and 19 SLVT (the 18 of the routed step and
the tree builder's repeater ``wire8227``), 2.0% outside LVT, and all 92 clock
gates are LVT.

Not finished at the time of this record
----------------------------------------

The frozen build's sign-off run, the kit-update ECO (run k04) and its
sign-off run, the remaining own checks and the views were still running
when this record was written, so run f7 has not yet given a sign-off
verdict, ``runs/signoff.csv`` or the ECO build's figures.
