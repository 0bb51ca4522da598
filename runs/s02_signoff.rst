r02 and s02: the first ``make signoff`` from a clean checkout
=============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
b43ee78 (RTL of commit 81570ea) with an empty build folder: synthesis,
floorplan, placement, clock tree, global and detailed routing with the ECO
stage, fill and GDS at 8 threads (run r02), then the ``signoff`` command on
the final database (run s02) and the project's own checks. The whole target
took 113 minutes.

Flow (run r02)
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 1.6
     - 50,701 cells (sign-off's count), 8,794 registers
   * - floorplan
     - 0.7
     - die 246.67 x 154.17 um, aspect 1.600, 52.0% utilisation
   * - global placement and resizing
     - 4.3
     -
   * - clock tree
     - 6.5
     -
   * - global route
     - 8.3
     - 64 repair buffers, 576 hold buffers, no overflow
   * - detailed route and ECO
     - 58.7
     - 0 router violations; peak memory 28 GB

The ECO stage's own lines (flow's slow and fast corners, routed wires
extracted)::

    ilkb eco: routed, extracted: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS -2.4 ps
    [INFO RSZ-0038] Inserted 28 buffers in 22 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 130 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 116 hold buffers.
    ilkb eco: repaired, new wires estimated: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 5.0 ps
    ilkb eco: after the ECO, extracted: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 1.2 ps

The incremental detailed route after the repair went from 3,173 violations
to 0 in six iterations.

Sign-off (run s02)
------------------

::

    SIGNOFF FAIL ilkb (not signed off): 21 passed; failed: routing, drc, lvs,
    slack, electrical; open: rtl, clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s01 (routed run r01)
     - Run s02 (routed run r02)
   * - setup slack, func, SS
     - -2.2 ps
     - +6.3 ps
   * - hold slack, func and shift, FF
     - -15.9 ps (14 endpoints)
     - -1.7 ps (2 endpoints, ``u_buf.port_address[28]`` to the scan input of ``u_buf.port_data[51]``)
   * - hold slack, shift, SS
     - -62.0 ps (``scan_in``)
     - +18.7 ps
   * - clock slew at TT (limit 60 ps)
     - 206 ps at 161 pins
     - 106 ps at 45 pins (``u_qtab`` row registers)
   * - signal slew at SS (limit 320 ps)
     - 423 ps at 33 pins
     - 301 ps worst, none over
   * - clk_a clock arrival, mean over its registers, SS
     - 339 ps
     - 325 ps
   * - router's markers, sign-off's own routing check
     - 0
     - 34,499
   * - DRC errors in the GDS
     - 0
     - 26,008
   * - IR drop
     - 2.15%
     - 2.14%
   * - power, workload
     - 62.4 mW
     - 61.2 mW

Setup, signal slew and the ``scan_in`` hold paths are fixed by the changes of
commit 81570ea and the ECO stage. Routing is not: sign-off's routing check
reads 23,198 minimum-area markers on M2 (and 1,805 to 801 on M3 to M5) and
7,286 corner-spacing markers, and the GDS has 23,246 errors of the V1
enclosure by M2 (V1.M2.EN.2), 2,360 of M3 corner spacing and 10 database
wires missing from it, which also fails LVS. The router itself reported no
violation at the end of the stage. The router's end patches (the short M2
pieces that give a wire its minimum area and a via its enclosure) are
missing across the whole block, not only at the nets the ECO touched. The
first reading blamed the incremental detailed route inside the ECO session,
and commit 263ab5a destroyed the wires of every signal net after the repair
and routed them all again from the updated guides, with the ECO's hold
margin raised from 5 to 10 ps. Run s03 showed that reading wrong: the
patches were lost again, and the cause is the extraction in the routing
session (s03_signoff.rst).

The ``rtl`` check now reads 4,055 of 8,670 registers whose next states
differ, against 80 in run s01, while ``equiv`` passes, gate-level
simulation passes, and all 198 outputs are proved equal to the RTL. The
check's points list shows the cause: registers that synthesis renamed as
wide words stay unpaired (``u_deq.queued[1]``, an unpacked array of two
structures, appears in the netlist as 54 bits of ``u_deq.queued[0]``, and
the same holds for ``u_txfifo`` rows, ``u_sched.grant_rows`` and others), and
every register fed by an unpaired one then differs. The check's own guide
advises keeping register names in synthesis (split nets and rename the
flip-flops' wires before mapping); that needs a new synthesis and a whole
new run, and is open.

The project's own checks on run r02: ``check-floorplan`` passes (52.0%,
1.600, chains of 81 to 402 flops); ``check-clock`` fails: clk_a insertion
393.6 ps and skew 100.5 ps at the slow corner (350 ps and 80 ps), skew 87.2
and 84.4 ps at the typical and fast corners, with the SRAM clock pins at
307 to 343 ps (slow); clk_b (229 ps, 50 ps) and pclk pass. ``four-state``,
``scan-shift`` (24 chains, 8,794 flops) and ``vt-mix`` (6.5% SLVT, no SLVT
flop, latch or clock gate, no banned cell) pass, and each fails on its bad
input in ``own-checks-bad``, as ``check-clock-bad`` fails at a 100 ps limit.
