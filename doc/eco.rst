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

The change is taken as an ECO on a copy of the frozen routed database, in
the build variant ``eco``, as the specification allows: Vt swaps of like
cells, with every wire, fill cell, pin and clock-tree cell left in place. The
frozen build holds no banned cell, because its flow bans both families
already, so the ECO's work is the timing at the new capacitance. In run k04,
the ECO inside run f7's ``make signoff`` (commit f7e1e4c), the frozen
database read -21.5 ps of setup at SS on 27 endpoints at the updated rules.
Thirty-eight cells on those paths were swapped to SLVT, and the slew step
swapped one more driver (``_52433_``) whose pin was over its limit. No net
was routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build (run f7)
     - ECO build (run k04)
   * - instances added, removed, resized, moved
     - not applicable
     - 0 added, 0 removed, 0 resized, 39 swapped (13 LVT and 26 RVT to SLVT), 0 moved
   * - banned instances
     - 0
     - 0
   * - setup at SS, TT, FF, ``clk_a``, functional mode
     - +2.0, +241.5, +343.7 ps
     - +5.4, +252.5, +337.3 ps
   * - setup at SS, TT, FF, ``clk_b``, functional mode
     - +91.7, +275.6, +353.5 ps
     - +74.4, +270.0, +349.5 ps
   * - hold at SS, TT, FF, ``clk_a``, both modes
     - +7.2, +6.3, +3.0 ps
     - +8.5, +7.6, +1.8 ps
   * - hold at SS, TT, FF, ``clk_b``, both modes
     - +21.0, +10.6, +5.1 ps
     - +20.8, +10.4, +5.0 ps
   * - ``clk_a`` insertion and skew at SS, TT, FF
     - 327.4 / 60.9, 264.2 / 56.1, 230.7 / 57.1 ps
     - 335.9 / 62.5, 271.5 / 58.6, 236.9 / 59.3 ps
   * - ``clk_b`` insertion and skew at SS, TT, FF
     - 225.3 / 52.5, 174.0 / 45.6, 145.5 / 43.0 ps
     - 227.2 / 53.1, 175.4 / 46.1, 146.7 / 43.4 ps

Shift-mode setup has more than 4.2 ns of slack at every corner in both
builds. The frozen column is the frozen build's sign-off run s08 and
``make check-clock`` at the old capacitance. The ECO column is the ECO
build's sign-off timing and ``make eco-checks`` at the updated capacitance.
Instance counts come from ``scripts/eco_diff.py``, which compares the two
final databases inside ``make eco-checks``. Every figure comes from run f7,
one ``make signoff`` on commit f7e1e4c. Figures at SS and FF that touch an
SRAM pin rest on the SRAMs' typical-only timing view.

The ECO build keeps the ``rtl`` check's pairing fault with stitched chains,
which stands in the pending list. Not run: a second ECO round with buffers,
and the kit update's effect on the SRAMs, whose views are unchanged.
