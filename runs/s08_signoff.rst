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

Frozen build's sign-off run (s08)
---------------------------------

::

    PASS  clocks       22 of 22 items passed, 544 s
    PASS  slack        36 of 36 items passed, 270 s
    PASS  drc          3 of 3 items passed, 986 s
    OPEN  rtl          5 of 6 items passed, 1120 s
            fail registers: 4389 of 8680 registers' next states differ from the RTL ... [open: tool: ...]
    SIGNOFF OPEN ilkb (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS +2.0 ps (``clk_a``), hold at FF +3.0 ps; clock slew at TT
31.4 ps; worst signal slew 0.31 ns at ``_52438_/A`` at SS (limit 0.32 ns);
IR drop 1.88%; DRC, LVS, equivalence, gate-level simulation, crossings,
coverage and mutants pass. Sign-off's own clock figures read 295.4 ps of
latency and 57.7 ps of skew. The only open item is the ``rtl`` check's
register pairing with stitched chains, a fault of the command (record
x01). The run's clone had no locked limits beside it when this run started,
so its ``lock`` item reads N/A. They were placed beside it before the ECO
build's sign-off run, whose ``lock`` item passes, and
``signoff run --only lock`` in the project's working copy on commit b3c8136
passes 2 of 2.

Kit-update ECO (k04)
--------------------

The ECO on run f7's frozen database swapped 39 cells (one of them by the
slew step, ``_52433_`` to SLVT) and left no banned instance. The flow's
figures at the updated rules: setup at SS -21.5 ps at 27 endpoints before,
+5.4 ps after the swaps, hold at FF +1.8 ps. ``make eco-checks`` on the ECO
build, run by hand beside the ``make signoff`` so that it could land with
this record:

::

    ilkb clock: clk_a    8011      335.9      273.4     62.5  u_qtab.g_row[6].row_ready[7]$_SDFF_PN0_/CLK
    ilkb clock: clk_b     687      227.2      174.1     53.1  u_tx.g_skid[1].slot_pair[61]$_DFF_P_/CLK
    ilkb clock: PASS at the slow corner
    (TT: clk_a 271.5 / 58.6 ps, clk_b 175.4 / 46.1 ps, PASS)

ECO build's sign-off run
------------------------

::

    PASS  frozen       6 of 6 items passed, 185 s
    OPEN  rtl          5 of 6 items passed, 1086 s
    SIGNOFF OPEN ilkb_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +5.4 ps, hold at FF +1.8 ps; clock slew at TT 32.3 ps; worst
signal slew 318.2 ps at ``place7202/A`` at SS (limit 320 ps); IR drop
1.95%; DRC, LVS, equivalence (8,770 registers and 222 outputs), gate-level
simulation and crossings pass. ``make eco-checks`` at FF read ``clk_a``
236.9 / 59.3 ps and ``clk_b`` 146.7 / 43.4 ps; scan shift, four-state, Vt mix
(the same clock cells as the frozen build), the banned-cell bad input and
the instance count (0 added, 0 removed, 0 resized, 39 swapped, 0 moved)
passed.

Own checks of the frozen build
------------------------------

Inside ``make signoff``: floorplan, ``check-clock`` with its bad input,
``rtl-floorplan`` (7 of 7, 470 s), four-state on the RTL and the final
netlist, scan shift through all 24 chains, Vt mix and the bad inputs of the
own checks and of the kit update passed, with no ``failed`` marker in the
run's log.

End of the run
--------------

``make eco-checks`` ran twice on the ECO database, by hand beside the
``make signoff`` and then inside it, and passed both times. ``make views``
then wrote the views of both builds, and the ``make signoff`` ended at 00:40
with no failed step. The views themselves were not checked further.
