Kit-update ECO note
===================

After sign-off the kit changed in two ways. Every SLVT flop, latch and
integrated clock gate and the three-by-three inverting AND-OR cells in every
Vt were banned, 54 cells in all (26 SLVT flops, 6 SLVT latches, 10 SLVT
clock gates, and AOI333, OAI333, AOI33 and OAI33 in LVT, RVT and SLVT). The
unit capacitance of M1 to M7 rose by 10%, in the layer RC of the flow and in
the extraction rules that the flow and sign-off read (M2, for example, from
0.185 to 0.203 fF/um in the layer RC). ``make kit-update`` builds both from
the installed kit.

The change was taken as an ECO on a copy of the signed-off routed database
of run f2, in the build variant ``eco``, as the specification allows: Vt
swaps of like cells, with every wire, fill cell, pin and clock-tree cell left
in place. The signed-off build held no banned cell, because its flow had
banned both families already, so the ECO's work was the timing at the new
capacitance. At the updated rules the signed-off database read -24.8 ps of
setup at SS on 23 endpoints. Thirty cells on those paths were swapped to
SLVT, and no net was routed again. The ECO also swaps the driver of any pin
over its slew limit to SLVT; run k02 had no such pin, so that step changed
nothing there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (run s06)
     - After the ECO (run k02)
   * - instances added, removed, resized, moved
     - not applicable
     - 0 added, 0 removed, 30 swapped to SLVT of the same outline, 0 moved
   * - banned instances
     - 0
     - 0
   * - setup at SS, ``clk_a`` / ``clk_b``, functional mode
     - +6.0 / +138.9 ps (old rules), -24.8 ps on ``clk_a`` at the updated rules
     - +5.4 / +121.9 ps
   * - setup at TT, ``clk_a`` / ``clk_b``, functional mode
     - +263.4 / +284.3 ps
     - +251.9 / +278.8 ps
   * - setup at FF, ``clk_a`` / ``clk_b``, functional mode
     - +357.1 / +359.1 ps
     - +349.7 / +355.2 ps
   * - hold at SS, TT and FF, ``clk_a``, both modes
     - +26.3, +12.6, +4.5 ps
     - +26.4, +11.7, +3.2 ps
   * - hold at SS, TT and FF, ``clk_b``, both modes
     - +28.7, +14.8, +6.9 ps
     - +29.0, +15.1, +7.1 ps
   * - worst signal slew at SS
     - 294.7 ps (``place7202/A``)
     - 318.8 ps (``place7202/A``), limit 320 ps
   * - clock slew at TT
     - 81.4 ps at 50 pins
     - 87.2 ps at 59 pins
   * - ``clk_a`` insertion and skew at SS, TT, FF
     - 385.3 / 105.9, 303.4 / 88.5, 256.8 / 78.3 ps
     - 396.2 / 111.5, 312.2 / 93.2, 264.5 / 82.6 ps
   * - ``clk_b`` insertion and skew at SS, TT, FF
     - 222.3 / 71.0, 171.3 / 55.5, 142.8 / 47.2 ps
     - 223.9 / 71.4, 172.5 / 55.8, 143.8 / 47.4 ps

Shift-mode setup has more than 4 ns of slack at every corner in both
builds. The before column is sign-off run s06 and ``make check-clock`` on
run f2, both at the old capacitance except where the updated rules are
named. The after column is the ECO build's sign-off run and
``make eco-checks`` at the updated capacitance, all within one
``make signoff`` on commit 1163862. Figures at SS and FF that touch an SRAM
pin rest on the SRAMs' typical-only timing view.

The ECO build keeps the frozen build's misses, clock slew at TT and the
``clk_a`` insertion delay and skew, both a little worse at the higher
capacitance, and the ``rtl`` check's pairing fault with stitched chains. They
stand in the pending list. Not run: a second ECO round with buffers, a
rebuild of the clock tree, and the kit update's effect on the SRAMs, whose
views are unchanged.

Run k03
-------

The table above is run k02's, on run f2's frozen build. Run k03, the ECO
inside run f5's ``make signoff`` (commit 5969086, record s07), swapped 33
cells, one of them by the slew step (``_52433_`` to SLVT), left no banned
instance, and read at the updated rules: setup at SS +8.2 ps, hold at FF
+1.2 ps, clock slew at TT 32.3 ps, worst signal slew 314.7 ps at SS, and
``clk_a`` 356.8 / 93.8 ps at SS, 284.8 / 76.2 at TT, 244.8 / 68.0 at FF;
``clk_b`` 227.2 / 75.9 ps at SS. Frozen placement and clock tree and
equivalence with the frozen netlist pass. Added, removed and moved instances
were not counted for run k03.
