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
already, so the ECO's work is the timing at the new capacitance. In run f10,
one ``make signoff`` of RTL e938534 (flow commit 94731df from the second
routed ECO on), the frozen database read -17.1 ps of setup at SS on 27
endpoints at the updated rules. Forty-seven cells on those paths were
swapped to SLVT, which gave +5.4 ps at the flow's own timing; no pin was
over its slew limit, so the slew step swapped nothing, and no net was routed
again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build (run f10)
     - ECO build (run f10)
   * - instances added, removed, resized, moved
     - not applicable
     - 0 added, 0 removed, 0 resized, 47 swapped (16 LVT and 31 RVT to SLVT), 0 moved
   * - banned instances
     - 0
     - 0
   * - setup at SS, TT, FF, functional mode
     - +7.7, +216.2, +314.6 ps
     - +5.4, +212.2, +309.1 ps
   * - setup at SS, TT, FF, shift mode
     - +56.3, +280.9, +399.9 ps
     - +42.5, +271.1, +391.8 ps
   * - hold at SS, TT, FF, both modes
     - +6.6, +5.9, +4.5 ps
     - +7.1, +6.4, +4.2 ps
   * - worst signal slew, SS
     - 287.5 ps
     - 314.0 ps (limit 320 ps)
   * - ``clk_a`` insertion and skew at SS, TT, FF
     - 326.3 / 65.5, 263.7 / 63.6, 234.1 / 68.8 ps
     - 335.6 / 69.8, 270.3 / 66.2, 240.2 / 71.6 ps
   * - ``clk_b`` insertion and skew at SS, TT, FF
     - 223.8 / 52.9, 172.1 / 41.2, 143.8 / 34.9 ps
     - 225.2 / 53.1, 173.1 / 41.4, 144.6 / 35.0 ps

The frozen column is the frozen build's sign-off run and ``make check-clock``
at the old capacitance. The ECO column is the ECO build's sign-off run and
``make eco-checks`` at the updated capacitance. Instance counts come from
``scripts/eco_diff.py``, which compares the two final databases inside
``make eco-checks``. Every figure comes from run f10 (record s11). Figures
at SS and FF that touch an SRAM pin rest on the SRAMs' typical-only timing
view.

Not run: a second ECO round with buffers, and the kit update's effect on the
SRAMs, whose views are unchanged.
