s07 and k03: run f5, make signoff from a fresh checkout
=======================================================

Run f5 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 5969086 with an empty build folder and an empty HOME: synthesis, every
stage to GDS with the clock tree steps of record c03, the frozen build's
sign-off run (s07), the kit-update ECO (k03) and its sign-off run, every own
check and both sets of views. It ran from 09:11 to about 11:45 on 8 threads,
beside another run for its first hour. ``runs/signoff.csv`` holds its
figures.

Run f3, ``make signoff`` in a fresh clone of commit a4ff97b (the flow of run
f2), gave a synthesised and a final netlist identical byte for byte to run
f2's; it was stopped after the final stage, before its sign-off runs, once
run f5 had started. Run f4 (commit bbf6346) stopped in detailed routing and
was replaced by run f5; its tree-stage figures are in record c03.

Frozen build (s07)
------------------

::

    FAIL  clocks       22 of 23 items passed, 436 s
            fail pending/slew/*/TT: nothing fails under the pending row ilkb:clocks:slew/*/TT: remove the row
    OPEN  rtl          5 of 6 items passed, 807 s
            fail registers: 4389 of 8680 registers' next states differ from the RTL ... [open: tool: ...]
    SIGNOFF FAIL ilkb (not signed off): 26 passed; failed: clocks; open: rtl

Clock slew at TT now passes (31.4 ps, 0 of 8,770 pins over 60 ps; 81.4 ps at
50 pins in run s06), so the pending row had nothing to cover and is removed.
Setup at SS +2.2 ps, hold at FF +2.9 ps, hold in shift +7.4 ps at SS; worst
signal slew 310.4 ps at SS (limit 320 ps); IR drop 1.25% (VDD) and 1.88%
(VSS); DRC, LVS, equivalence, gate-level simulation, crossings, coverage and
mutants pass.

Own checks: floorplan, ``rtl-floorplan`` (7 of 7), four-state on the RTL and
the final netlist, scan shift through all 24 chains (8,770 flops), Vt mix
(SLVT 5.9%) and the bad inputs pass. ``make check-clock``:

::

    ilkb clock: clk_a    8011      347.1      255.9     91.2  u_qtab.g_row[14].row_rest_open$_SDFF_PN0_/CLK
    ilkb clock: FAIL clk_a skew 91.2 ps is over 80 ps
    ilkb clock: clk_b     687      225.3      150.1     75.2  u_tx.g_skid[1].slot_pair[61]$_DFF_P_/CLK
    (TT: clk_a 277.3 / 74.0 ps, FF: 238.3 / 65.9 ps, both pass)

Against run f2, ``clk_a`` insertion at SS falls from 385.3 to 347.1 ps and
now meets its 350 ps limit; skew falls from 105.9 to 91.2 ps and still
misses 80 ps at SS. The tree stage had estimated 333.9 / 69.3 ps; after
routing the latest sinks are under u_qtab's row gates and the earliest moved
earlier, so the balancing's estimate does not hold at the routed wires. The
tree builder's repeater ``wire8227`` stays in SLVT (record c03), the only
clock buffer outside the Vt budget's LVT.

ECO build (k03)
---------------

The ECO swapped 33 cells: 32 Vt swaps for setup and hold and one slew-miss
driver to SLVT (``_52433_``, the ECO's slew step at work inside ``make eco``
for the first time); 0 banned instances remain. Its sign-off run:

::

    FAIL  clocks       22 of 23 items passed, 355 s
            fail pending/slew/*/TT: nothing fails under the pending row ilkb_eco:clocks:slew/*/TT: remove the row
    PASS  frozen       6 of 6 items passed, 130 s
    SIGNOFF FAIL ilkb_eco (not signed off): 27 passed; failed: clocks; open: rtl

Clock slew at TT 32.3 ps; setup at SS +8.2 ps, hold at FF +1.2 ps; worst
signal slew 314.7 ps at SS; IR drop 1.28% and 1.95%. ``make eco-checks``:
no banned instance, Vt mix 6.0%, scan shift and four-state pass; the clock
check reads ``clk_a`` 356.8 / 93.8 ps at SS (miss), 284.8 / 76.2 at TT and
244.8 / 68.0 at FF.

After the run
-------------

Both slew rows are removed from the pending list. With the new list,
``signoff run signoff/ilkb.toml --only clocks`` and the same for
``ilkb_eco.toml`` on run f5's databases read ``PASS clocks 22 of 22 items
passed`` (412 s and 403 s). The whole sign-off runs were not repeated. The
own clock check's rows now carry run f5's figures.
