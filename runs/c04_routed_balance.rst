c04: clock balancing on the routed wires
========================================

Run f5 left ``clk_a`` at 347.1 ps of insertion and 91.2 ps of skew at SS
(``make check-clock``), while the tree stage had estimated 333.9 / 69.3 ps
(record c03). Run f6 is ``make final`` in a fresh clone of commit abe51e8 on
a new machine, 8 threads. Its synthesised netlist, tree stage and routed
block reproduce run f5: 333.9 / 69.3 ps at the tree stage, and 347.1 / 91.2
(SS), 277.3 / 74.0 (TT) and 238.3 / 65.9 ps (FF) on the final database,
setup +2.2 ps at SS and hold +2.9 ps at FF in the routed ECO's last figures.
This record compares the two stages of run f6 sink by sink, names the cause,
and gives the step that the routed block gained for it.

Where the estimate and the routed tree part
-------------------------------------------

``make check-clock`` on run f6's tree-stage database (wires estimated from
placement) and on its final database (extracted), at SS without derates,
compared by ``make clock-compare``. Arrivals in ps as min / median / max:

::

    | Group                      | Sinks | Tree stage            | Routed                | Median shift | Shift range     |
    | latest 5% after routing    |  401  | 318.5 / 325.8 / 333.9 | 330.9 / 335.3 / 347.1 | +10.9        | -2.9 to +26.4   |
    | earliest 5% after routing  |  401  | 264.6 / 296.2 / 311.3 | 255.9 / 271.1 / 273.5 | -25.2        | -38.5 to -0.9   |
    | u_txfifo.g_entry[*].u_cg   | 2304  | 317.5 / 325.0 / 333.9 | 315.3 / 324.1 / 339.6 | -1.1         | -4.9 to +13.0   |
    | u_buf.u_cg_port_data       |  128  | 309.0 / 313.6 / 316.1 | 313.4 / 319.7 / 324.0 | +6.1         | +1.1 to +9.4    |
    | u_buf.u_cg_hold0           |  139  | 298.3 / 315.5 / 321.5 | 296.5 / 314.1 / 317.6 | -1.5         | -6.4 to +4.3    |
    | u_enq.u_cg_data            |  128  | 302.3 / 304.9 / 307.8 | 311.0 / 314.1 / 316.4 | +8.6         | +7.6 to +10.0   |
    | u_buf.u_cg_hold1           |  139  | 295.1 / 308.3 / 319.8 | 298.6 / 302.4 / 315.7 | -3.4         | -9.6 to +7.1    |
    | u_fc.g_group[*].u_cg       |   32  | 304.1 / 305.0 / 305.7 | 299.3 / 300.3 / 300.9 | -4.7         | -5.2 to -4.4    |
    | u_regs.g_remap[*].u_cg     |  256  | 277.8 / 301.2 / 306.6 | 287.2 / 297.4 / 303.5 | -3.3         | -5.1 to +9.9    |
    | u_buf.u_cg_select          |  128  | 283.7 / 288.6 / 312.4 | 285.8 / 294.5 / 316.5 | +3.0         | +1.8 to +6.9    |
    | u_qtab.g_row[*].u_cg_row   | 1760  | 273.1 / 290.1 / 331.6 | 269.1 / 293.6 / 347.1 | +2.3         | -10.1 to +26.4  |
    | ungated registers          | 2988  | 276.9 / 305.3 / 328.8 | 255.9 / 292.1 / 318.4 | -17.1        | -38.5 to +6.1   |
    | SRAM clock pins            |    9  | 264.6 / 287.4 / 314.0 | 257.4 / 269.6 / 289.3 | -13.1        | -32.2 to -2.7   |

The leaves that move most are the register tree's leaves at the west end
(``clkbuf_leaf_30`` to ``_32`` and ``_48`` to ``_50`` of
``clk_a_root_regs``, 36 to 38 ps earlier) and the leaves under the row gates
of u_qtab rows 6, 14, 16 and 26 (18 to 26 ps later). The latest sink
(``u_qtab.g_row[14].row_rest_open``) has 228.5 ps to its gate's clock pin,
then the gate (23.2 ps), two BUFx24 levels (33.0 and 41.0 ps) and a 19.8 ps
wire between them. The earliest (``u_rx.word_share[31]``) has three tree
levels after the trunk and a 22.2 ps wire into its leaf, 255.9 ps in all.

``make clock-nets`` on the final database gives each branch's nets with the
wire capacitance of the placement estimate and of extraction, the routed
length by layer and the vias (lengths from the wire shapes, so a little long
at each via):

::

    net                                        estimate  extracted  routed length               vias  pins
    register tree, leaf 50
    clkbuf_regs_0_clk_a_twin_net               22.41 fF  17.64 fF   130.9 um (M5 65.1, M6 51.0, M4 14.4)   37   6
    clknet_4_7__leaf_clk_a_root_regs           24.47     18.92      143.0 um (M5 57.2, M6 70.7, M4 14.0)   44   8
    clknet_leaf_50_clk_a_root_regs              3.97      4.21       23.3 um (M2 7.4, M3 10.1, M4 4.4)   102  31
    u_qtab row 14
    clkbuf_0_clk_a_root_twin_twin_net          23.83     26.57      159.4 um (M6 115.1, M5 41.5)            53   7
    clknet_1_1_0_clk_a_root                     5.74     10.02       51.8 um (M5 23.9, M6 26.5)            25   4
    clknet_0_u_qtab.g_row[14].row_clock        24.45     32.08      168.6 um (M5 60.1, M6 48.0, M4 45.9, M3 13.1)  61   9
    clknet_2_2__leaf_u_qtab.g_row[14].row_clock 5.23      4.47       31.2 um (M6 13.7, M5 12.4)            76  17
    u_qtab row 6
    clknet_1_0_0_clk_a_root                    16.75     19.10       97.1 um (M6 50.5, M5 39.8)            71  10
    clknet_0_u_qtab.g_row[6].row_clock         26.27     31.46      182.7 um (M6 94.3, M5 82.1)            70   9

The cause is the estimate's single wire capacitance. The placement estimate
prices every clock wire at M5's 0.172 fF/um. Extraction gives 0.13 to
0.14 fF/um on the register tree's long nets, which run on M5 and M6 in the
open area west of the band, and 0.17 to 0.19 fF/um on the nets of the row
gates' branches in the crowded band under the banks. The register tree's
nets route at their estimated length (the estimated capacitance over
0.172 fF/um), while the row branches' nets route 15 to 55% longer, and the
first net under the row 14 gate drops a third of its length to M3 and M4. So
the register tree ends earlier than estimated and the gated row branches
later. The leaf nets keep their estimated capacitance within 1 fF, except
``clknet_leaf_20_clk_a_root`` (+2.2 fF), so leaf load and via resistance are
not the cause. Whether the longer routes detour around the bank channels or
the link memory was not examined in the layout picture.

Fix: balancing on the extracted routed wires
--------------------------------------------

``flow/clock_route_balance.tcl`` runs at the end of detailed routing, ahead
of the routed ECO, in a session of its own on a written copy of the routed
database. It times the clocks as ``make check-clock`` does (functional
constraints, no derates, the flow's extraction rules, SS), and moves clock
buffers one Vt step at a time: the highest buffer whose sinks end after the
target and whose earliest sink stays above the floor gets its faster twin
(RVT to LVT, LVT to SLVT), and the highest buffer whose sinks start before
the floor and whose latest sink stays under the target gets its slower twin.
The picks lie in separate branches, so each is judged by its own sinks after
the round and undone if its branch moved further from the window. A Vt twin
has the same outline and pins, so the swaps change no wire, and the
parasitics are read again after each round because a swap drops them. The
window is 268 to 328 ps for ``clk_a`` and 166 to 226 ps for ``clk_b``,
which leaves 7 ps of the 335 / 70 ps aim for the timing ECO that follows.

Trial t1 ran the step on run f6's routed database (5 min 34 s, one thread):

::

    ilkb clock balance: clk_a before, latest 347.1 ps, earliest 255.9 ps, skew 91.2 ps, 4512 ps outside 268 to 328 ps
    ilkb clock balance: clk_a round 1, 8 of 8 swaps kept, latest 340.1 ps, earliest 266.5 ps, skew 73.6 ps, 988 ps outside
    ilkb clock balance: clk_a round 2, 5 of 6 swaps kept, latest 334.9 ps, earliest 266.5 ps, skew 68.4 ps, 287 ps outside
    ilkb clock balance: clk_a round 3, 4 of 5 swaps kept, latest 329.3 ps, earliest 266.5 ps, skew 62.8 ps, 23 ps outside
    ilkb clock balance: clk_a round 4, 3 of 4 swaps kept, latest 327.4 ps, earliest 266.5 ps, skew 60.9 ps, 2 ps outside
    ilkb clock balance: clk_b before, latest 225.3 ps, earliest 150.1 ps, skew 75.2 ps, 16 ps outside 166 to 226 ps
    ilkb clock balance: clk_b after, latest 225.3 ps, earliest 172.7 ps, skew 52.5 ps
    ilkb clock balance: swaps {L to SL} 18 {L to R} 5

The 23 swaps (18 buffers to SLVT on the u_qtab row, u_txfifo entry and
leaf branches, 5 to RVT on the register tree) were then applied to a copy
of the routed database, and ``make check-clock`` read it at every corner.
These figures are before the routed ECO, whose hold and setup repair follows
the step in the flow:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_a`` run f6 (ps)
     - ``clk_a`` trial t1 (ps)
     - ``clk_b`` run f6 (ps)
     - ``clk_b`` trial t1 (ps)
   * - SS
     - 347.1 / 91.2
     - 327.4 / 60.9
     - 225.3 / 75.2
     - 225.3 / 52.5
   * - TT
     - 277.3 / 74.0
     - 263.8 / 55.7
     - 174.0 / 59.2
     - 173.9 / 45.7
   * - FF
     - 238.3 / 65.9
     - 230.2 / 56.5
     - 145.5 / 50.7
     - 145.4 / 43.0

The same copy timed with the kit update's layer RC and extraction rules
(10% more capacitance on M1 to M7, ``make kit-update``), in the way that
``make eco-checks`` times the ECO build but with the frozen build's
sequential Liberty, read 335.8 / 62.4 ps at SS, 271.1 / 58.1 ps at TT and
236.4 / 58.7 ps at FF for ``clk_a``, and 227.1 / 53.2 ps at SS for
``clk_b``, inside 350 and 80 ps.

The SRAM clock pins read 266.5 ps (link memory) to 295.6 ps (bank 0) at SS
after the step. The first version of the step read the swap list as a Tcl
list, which strips the escaped brackets of names such as
``clkbuf_0_u_qtab.g_row\[26\].row_clock``, and it stopped on the first such
name when the swaps were applied; the list is now read by pattern.

Not checked in this record: setup and hold after the step (the routed ECO
repairs them in the flow, and the release run gives the figures), the ECO
build itself, and sign-off's own clock figures.
