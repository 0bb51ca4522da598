c03: gated leaf clusters and tree balancing after the tree builder
==================================================================

Run f2 (commit 1163862) left two clock misses: ``clk_a`` insertion delay
and skew of 385.3 ps and 105.9 ps at SS against 350 ps and 80 ps
(``make check-clock``), and clock slew of 81.4 ps at 50 pins at TT against
60 ps (sign-off run s06). This record finds both causes on run f2's routed
database and describes the two steps that the tree stage gained for them.

Where the latency goes
----------------------

Arrival of every ``clk_a`` sink at SS on run f2's routed database (its
extracted parasitics, no OCV), grouped by the clock gate above the sink or
"free" where there is none:

::

    free registers  2,997 sinks   286.8 to 376.4 ps   median 314.1, 95th percentile 359.5
    u_buf hold0     139 sinks     351.9 to 385.3 ps   three buffer levels under the gate
    u_buf hold1     139 sinks     353.9 to 376.5 ps
    u_buf select    128 sinks     349.5 to 376.2 ps
    u_txfifo rows   144 sinks each, up to 343.1 ps
    u_qtab rows     55 sinks each, up to 343.7 ps
    u_regs remap    8 sinks each, 279.4 to 281.3 ps (the earliest sinks)

By place, the late sinks sit in the west column above the band (u_buf's hold
registers, up to 385 ps) and in the east column (free ``u_buf.port_*``
registers behind a repeater, up to 376 ps); the band itself reads 330 to
364 ps. The budget of the latest sink is in record s06: 82 ps from the port
to the tree builder's root, three tree levels and a leaf buffer to the gate
(222 ps), the gate (30 ps), and three levels under the gate with a 27 ps wire
into the last one.

The leaf nets under u_buf's hold and select gates span up to 103 um for 6 to
12 registers (HPWL of the routed database, ``clknet_4_8__leaf_u_buf.hold1_clock``
102.9 um with 8 sinks), and the u_qtab row leaves 40 to 68 um. Below a gate
the tree builder builds an H-tree and hangs the registers on its last level
without the 20 um sink clustering of the free tree, and it adds dummy loads
(387 of them under the gates) to even out those leaves' loads. These nets are
where the clock slew misses are: the worst pin of run s06,
``u_buf.hold0_data[122]``, hangs on a 12-sink leaf net of 96 um.

Changes
-------

Two steps in the tree stage (``flow/post_cts.tcl``), after the tree builder:

1. ``flow/clock_leaves.tcl``: the registers under each clock gate are
   grouped again by capacitated k-means, one cluster per leaf buffer, at most
   24 registers and 20 um across; a cluster that stays wider gets another
   leaf buffer beside its own on the same parent net, up to twice the gate's
   leaf buffers. Each leaf buffer moves to its cluster's centre, and the
   dummy loads on those nets are removed. On run f2's tree database this took
   the widest gated leaf net from 103.9 um to 27.6 um (a u_qtab row at the
   cap of twice its leaves), with 193 leaf buffers added.
2. ``flow/clock_balance.tcl``: late branches move up a level (a branch's
   input joins its parent's input net and skips the parent's delay), never
   across a clock gate, picking the highest branch whose sinks are all late;
   a root-level net whose load stops the moves is split between its buffer
   and a twin; then early branches move down a level onto a buffer beside
   them. Each round is judged by the latest and earliest sink and undone if
   it makes them worse.

The tree builder's balancing stays, and the gates stay where the tree builder
and the existing gate placement put them. A tree built from the pin with the
gates as its sinks was not tried: the two steps reach the limits with the
tree builder's own tree.

Trials at the tree stage
------------------------

Each trial rebuilt the tree stage from run f1's placement (commit 5ae233b,
the same placement as run f2) in a scratch build; figures are
``make check-clock`` on the tree database, wires estimated from placement,
and the clock pins' slew at TT from an OpenROAD session with the same
parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Steps
     - clk_a SS insertion / skew (ps)
     - clk_a TT insertion / skew (ps)
     - clock pins over 60 ps at TT (worst)
   * - f2 (run f2's tree database)
     - neither
     - 399.7 / 113.2
     - not measured
     - not measured (81.4 ps at 50 pins after routing, run s06)
   * - x1
     - balancing, up moves only (five rounds)
     - 346.5 / 78.6
     - 285.9 / 75.1
     - 82 (127.3 ps, u_buf.hold1_data[86])
   * - x2
     - leaf clusters, then x1's balancing
     - 353.8 / 86.1
     - not measured
     - 0 (28.9 ps)
   * - x4
     - leaf clusters, balancing with one-at-a-time moves and the root split
     - 350.3 / 79.8
     - 289.2 / 78.4
     - 0 (28.9 ps)
   * - x5
     - as x4, with 24 rounds (commit bbf6346 less the Vt swap)
     - 350.3 / 79.0
     - 289.2 / 75.2
     - not measured
   * - f4 (commit bbf6346)
     - as x5, and every clock buffer swapped to LVT before the balancing
     - 361.2 / 90.0
     - 296.3 / 82.2
     - not measured

Trial x3 (x2 with one-at-a-time moves, no split) stopped at the same
plateau as x2 in the balancing's own figure and was not measured further.
Trial x5 went on through global routing: no overflow (19.87% of the
routing resources), setup met and 1,004 hold buffers, against 1,005 in run
f2.

Further steps tried in sessions of their own:

- A second balancing pass on x4's tree database split the root-level twin net
  again and took the latest sink from 350.3 ps to 337.7 ps (earliest 263.0 ps).
  On x5's tree database, a second pass took 350.3 / 79.0 ps to 340.7 / 71.1 ps,
  splitting the twin net and the register tree's root net. The flow runs this
  pass after the SRAM clock pins join the tree (commit 5969086).
- Sizing the buffers on the latest path up to ``BUFx24`` made the latest sink
  later at every try on x4's tree (the larger input pin loads the net above);
  it is not in the flow.
- Moving early branches down a level took the earliest sink of x4's tree from
  263.0 to 266.6 ps without moving the latest; it is in the flow.
- The Vt budget asks for LVT clock buffers. The tree builder's repeater
  ``wire8227``, a ``BUFx12f`` in SLVT on the latest path (50 um of wire in,
  27 um out), read on x5's tree: SLVT 350.3 ps latest, LVT ``BUFx12f``
  361.2 ps, LVT ``BUFx16f`` 364.9 ps, LVT ``BUFx24`` 372.7 ps. Run f4 had
  swapped it with the other clock buffers and missed at the tree stage. The
  flow now swaps only the dummy loads and lists the repeaters that are not LVT
  in the tree stage's log; they stand as an open item against the Vt budget.

The leaf clusters cost x2 about 7 ps of insertion against x1 (the added leaf
buffers load the nets above them), which the split recovers.

Routed result
-------------

Run f5 (commit 5969086, record s07) built the tree with these steps from a
fresh checkout. At the tree stage ``make check-clock`` read 333.9 / 69.3 ps at
SS. On the routed database it reads 347.1 / 91.2 ps at SS (run f2: 385.3 /
105.9), 277.3 / 74.0 at TT and 238.3 / 65.9 at FF, and sign-off's clock slew
at TT is 31.4 ps with no pin over 60 ps (run s06: 81.4 ps at 50 pins).
Insertion now meets 350 ps; skew at SS still misses 80 ps, because the routed
wires move the u_qtab row branches later and the earliest branches earlier
than the placement estimate that the balancing judges. Balancing on the
routed wires, or on global-route parasitics, was not tried.
