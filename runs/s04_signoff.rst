r04 and s04: the ECO's extraction in a session of its own
==========================================================

Run r04 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
commit 7358d2c, restarted from detailed routing with the stages up to global
routing copied from run r03 (their inputs had not changed). The ECO extracts
the routed wires on a written copy of the database in a separate OpenROAD
session, and routes only the touched nets again. The signoff/pending of that
clone was the older list, so its verdict line counts the two hold rows that
the run showed stale; the items are judged here against the list committed
after it.

Flow (run r04)
--------------

::

    ilkb eco: routed, extracted: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS -2.4 ps
    [INFO RSZ-0038] Inserted 28 buffers in 22 nets.
    [INFO RSZ-0032] Inserted 556 hold buffers.
    ilkb eco: repaired, new wires estimated: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 10.0 ps
    ilkb eco: after the ECO, extracted: setup WNS -7.0 ps, TNS -38.3 ps; hold WNS 8.0 ps

The extraction in the separate session gave the same figures before the
repair as the extraction in the routing session of runs r02 and r03. The
incremental detailed route after the repair went from 10,527 violations to
0 in four iterations. The stage took 84 minutes at 8 threads (peak 27.7
GB), while a CI run shared the machine for its first half hour.

Sign-off (run s04)
------------------

::

    SIGNOFF FAIL ilkb (not signed off): 24 passed; failed: slack; open: rtl,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The slack check's failures are the setup miss below and the two stale hold
rows of the older list; with the committed list the setup miss is a pending
row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s03
     - Run s04
   * - router's markers, sign-off's routing check
     - 34,482
     - 0 (routing passes)
   * - DRC errors in the GDS
     - 26,089
     - 0 (drc passes)
   * - LVS
     - 7 wires missing from the GDS
     - passes
   * - setup slack, func, SS
     - -12.6 ps (13 endpoints)
     - -7.0 ps (9 endpoints, 38.3 ps in all, ``u_rx.check_hot`` to ``u_rx.held_data``)
   * - setup slack, shift, SS
     - +42.9 ps
     - +40.1 ps
   * - hold slack, func and shift, FF
     - +5.3 ps
     - +6.0 ps
   * - hold slack, SS
     - +25.8 ps
     - +27.4 ps
   * - signal slew over 320 ps
     - 2 pins at SS, 8 at FF
     - 6 pins at FF, worst 321.2 ps
   * - clock slew at TT (limit 60 ps)
     - 106.1 ps at 42 pins
     - 106.7 ps at 46 pins
   * - cells after routing, utilisation
     - 59,747, 55.4%
     - 59,747, 55.4%
   * - IR drop, power (workload)
     - 2.15%, 61.2 mW
     - 2.14%, 61.2 mW

Routing, DRC and LVS pass: the lost end patches of runs s02 and s03 came from
the extraction in the routing session. The setup miss comes from the hold
repair: at a 10 ps margin the ECO inserted 556 hold buffers (116 at 5 ps in
run r02, whose sign-off met setup by 6.3 ps and missed hold by 1.7 ps), and
the paths from ``u_rx.check_hot`` lost 13 ps once the new wires were routed.
The next step is a hold margin between the two, or a setup repair after the
routed hold buffers, judged on the routed database. The six slew pins are
at the fast corner, which the ECO's slew repair does not look at. The
``rtl`` items are unchanged from run s03 (register naming in synthesis).

Project's own checks on run r04: ``check-clock`` fails (clk_a insertion
393.5 ps and skew 100.4 ps at the slow corner, skew 87.2 ps and 84.4 ps at
the typical and fast corners; clk_b 229.3 ps and 50.8 ps). ``check-floorplan``
(52.0%, 1.600, chains of 81 to 402 flops), ``four-state``, ``scan-shift``
(24 chains, 8,794 flops) and ``vt-mix`` (6.5% SLVT, no SLVT sequential
cell, no banned cell) pass, and each check fails on its bad input
(``check-clock-bad``, ``own-checks-bad``). The whole target took 121
minutes from detailed routing on.

``r04_final.png`` is run r04's GDS drawn on M3 to M5 (``make
picture-routed``).
