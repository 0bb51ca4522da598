Runs
====

Each row is one flow run that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, the limits' uncertainty and scan
flops, from the flow's own timing report at the stage reached. Hold, global
route overflow and DRC markers are only known once a stage that measures them
has run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - NCH
     - Stage reached
     - clk_a WNS (ps)
     - clk_a TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Design area (um2)
     - Record
   * - p01
     - f5c5718
     - 64
     - detailed placement
     - -167.9
     - -107,755
     - not run
     - not run
     - not run
     - 73,596
     - 22,170
     - p01_nch64.rst
   * - p02
     - 5d40e60
     - 32
     - detailed placement
     - -111.8
     - -1,582
     - not run
     - not run
     - not run
     - 50,674
     - 19,034
     - p02_grant_rows.rst
   * - p03
     - e6ee18d
     - 32
     - detailed placement
     - -3.6
     - -5.5
     - not run
     - not run
     - not run
     - 50,512
     - 19,028
     - p03_bank_ports.rst
   * - r01
     - e6ee18d
     - 32
     - routed and filled
     - +65.1
     - 0
     - -8.4 ps at fast
     - 0
     - 0
     - 50,512
     - 20,177
     - r01_route.rst
   * - e01
     - e6ee18d
     - 32
     - run r01's routing again, with the ECO step
     - +6.6
     - 0
     - +3.9 ps (flow's fast corner)
     - 0
     - 0
     - 50,512
     - not measured
     - e01_route_eco.rst
   * - r02
     - 81570ea
     - 32
     - routed, ECO, filled (clean checkout)
     - +6.3
     - 0
     - -1.7 ps at FF (sign-off)
     - 0
     - 34,499 (sign-off)
     - 50,701
     - 19,918
     - s02_signoff.rst
   * - r03
     - 81570ea
     - 32
     - r02 routed again from global routing, every net routed again after the ECO
     - -12.6
     - -103.6
     - +5.3 ps at FF (sign-off)
     - 0
     - 34,482 (sign-off)
     - 50,701
     - 19,950
     - s03_signoff.rst
   * - r04
     - 81570ea
     - 32
     - r03 routed again from global routing, extraction in its own session
     - -7.0
     - -38.3
     - +6.0 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 50,701
     - 19,950
     - s04_signoff.rst
   * - c01
     - 81570ea
     - 32
     - tree stage, four clock-tree variants
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 50,252
     - not measured
     - c01_clock_tree.rst
   * - r05
     - 81570ea
     - 32
     - routed, ECO on sign-off's parasitics, filled (clean checkout of ecaec1f)
     - +0.4
     - 0
     - +2.7 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 50,252
     - 19,914
     - s05_signoff.rst
   * - k01
     - 81570ea
     - 32
     - kit-update ECO on run r05's database, 62 Vt swaps, no routing (five attempts)
     - +5.4 (updated rules)
     - 0
     - +3.1 ps at FF (sign-off)
     - not run
     - 0 (sign-off)
     - 50,252
     - 19,914
     - k01_kit_eco.rst
   * - x01
     - 81570ea
     - 32
     - rtl check on run f1's floorplan and scan-stitching databases, with SI pins as stitched, open or tied to a port (commit fb6d368)
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 50,252
     - not measured
     - x01_rtl_pairing.rst
   * - c02
     - 81570ea
     - 32
     - global route of run r05's tree database with the alternative router, and with clock guides from a session without Liberty (scratch builds)
     - not judged
     - not judged
     - not run
     - 6,694 (alternative router), 0 (clock guides)
     - not run
     - 50,252
     - not measured
     - c02_clock_leaf_routing.rst
   * - m01
     - 81570ea
     - 32
     - mutant check with the testbench run ``closes`` (commit f9dbb0c)
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 50,252
     - not measured
     - m01_mutants.rst
   * - f2
     - 81570ea
     - 32
     - make signoff on commit 1163862: leaf clock nets on the clock layers, routed ECO on sign-off's parasitics, filled, both sign-off runs, own checks, views
     - +6.0
     - 0
     - +4.5 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 50,252
     - 20,068 (flow final report)
     - s06_signoff.rst
   * - k02
     - 81570ea
     - 32
     - kit-update ECO on run f2's database inside the same make signoff, 30 Vt swaps, no routing
     - +5.4 (updated rules)
     - 0
     - +3.2 ps at FF (sign-off)
     - not run
     - 0 (sign-off)
     - 50,252
     - 20,068 (flow final report)
     - k02_kit_eco.rst
   * - c03
     - 81570ea
     - 32
     - tree stage of trials x1 to x5 and run f4 from run f1's placement (scratch builds): gated leaf clusters and balancing; x5 on to global route
     - +1.0 (x5, global route)
     - 0
     - met with 10 ps margin (flow, x5)
     - 0 (x5)
     - not run
     - 50,252
     - not measured
     - c03_clock_balance.rst
   * - f5
     - 81570ea
     - 32
     - make signoff from a fresh checkout of commit 5969086: gated leaf clusters, balanced clk_a tree, both sign-off runs, own checks, views
     - +2.2
     - 0
     - +2.9 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 50,252
     - not measured
     - s07_signoff.rst
   * - k03
     - 81570ea
     - 32
     - kit-update ECO on run f5's database inside the same make signoff, 33 Vt swaps (one by the slew step), no routing
     - +8.2 (updated rules)
     - 0
     - +1.2 ps at FF (sign-off)
     - not run
     - 0 (sign-off)
     - 50,252
     - not measured
     - s07_signoff.rst
   * - f6
     - 81570ea
     - 32
     - make final from a fresh checkout of commit abe51e8 on a new machine: reproduces run f5's tree stage, routed ECO and clock figures
     - +2.2 (routed ECO, sign-off parasitics)
     - 0
     - +2.9 ps at FF (routed ECO, sign-off parasitics)
     - 0
     - not run
     - 50,252
     - not measured
     - c04_routed_balance.rst
   * - c04
     - 81570ea
     - 32
     - trial t1: clock balancing on the extracted routed wires of run f6, 23 clock buffer Vt swaps applied to a copy, clock checks only
     - not run
     - not run
     - not run
     - 0 (run f6)
     - not run
     - 50,252
     - not measured
     - c04_routed_balance.rst
   * - f7
     - 81570ea
     - 32
     - make signoff from a fresh checkout of commit f7e1e4c: clock balancing on the routed wires (23 Vt swaps), routed ECO, both sign-off runs, own checks
     - +2.0
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 50,252
     - not measured
     - s08_signoff.rst
   * - k04
     - 81570ea
     - 32
     - kit-update ECO on run f7's database inside the same make signoff, 39 Vt swaps (one by the slew step), no routing
     - +5.4 (updated rules)
     - 0
     - +1.8 ps at FF (sign-off)
     - not run
     - 0 (sign-off)
     - 50,252
     - not measured
     - s08_signoff.rst
   * - f8
     - dc993ac
     - 32
     - make signoff from a fresh checkout of commit dc993ac (the mended RTL): routed with 74 clock Vt swaps and the routed ECO; clk_a 371.4 / 101.6 ps at SS misses; frozen sign-off run partly reported when the session ended
     - -0.9 (sign-off)
     - -0.9
     - -0.6 ps at FF (sign-off)
     - 0
     - not reported
     - not measured
     - not measured
     - s09_signoff.rst
   * - f9
     - dc993ac
     - 32
     - run f8's stages to detailed routing, then the second routed ECO of flow ff2706e (73 clock nets routed again, 9 cells moved, 24 scan-in buffers), fill, GDS, both sign-off runs (SIGNOFF OPEN, goals only), the own checks and the views
     - +10.2 (sign-off)
     - 0
     - +6.0 ps at FF (sign-off)
     - 0
     - 0
     - 51,009
     - not measured
     - s10_signoff.rst
   * - f10
     - e938534 (clone of 1c3d113)
     - 32
     - ``make signoff`` from synthesis in a fresh clone, resumed twice (end of a working session; DRT-1231 in the second routed ECO, mended at 94731df): 61 clock nets routed again, 10 cells moved, 24 scan-in buffers, fill, GDS, both sign-off runs (SIGNOFF OPEN, goals only), the own checks and the views
     - +7.7 (sign-off)
     - 0
     - +4.5 ps at FF (sign-off)
     - 0
     - 0
     - 51,174
     - 20,216
     - s11_signoff.rst

clk_b and pclk met setup in every run. Run r01's slack is from the
extracted routed database, one corner per session; runs r02 and later give
sign-off's own slack and markers. The whole sign-off run on run r01's
database is recorded in s01_signoff.rst, that on run r02 in s02_signoff.rst that on run r03 in s03_signoff.rst and that on run r04 in s04_signoff.rst and that on run r05 in s05_signoff.rst, and that on run f2 in s06_signoff.rst. Design area counts the nine macros
(11,587 um2) and the standard cells.

``signoff.csv`` holds the main figures of run f10's two sign-off runs (rows
``ilkb`` and ``ilkb_eco``, both inside ``make signoff SIGNOFF_RECORD=--record``
on commit 94731df), written by the ``signoff`` command (record s11).
Run f3 (a fresh checkout of commit a4ff97b) reproduced run f2's netlists byte
for byte and was stopped before its sign-off runs (record s07).
