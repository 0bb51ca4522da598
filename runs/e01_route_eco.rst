e01: the ECO stage on the first routed database
================================================

The whole sign-off run s01 on routed run r01 missed setup by 2.2 ps, hold by
15.9 ps at the fast corner (bank address pins) and signal slew at 33 pins.
All three come from the difference between the wire estimates that the
repairs after global routing use and the routed wires. The fix is a scripted
stage on the routed database, flow/post_route_eco.tcl, run at the end of
detailed routing.

First attempt: a separate session
---------------------------------

The first trial read the saved routed database into a new session, repaired
on extracted parasitics and called the detailed router again. The router,
with no routing state of its own from that session, routed the whole block
again on top of the existing wires::

    Completing 40% with 897128 violations.
    elapsed time = 00:05:02, memory = 28557.12 (MB).

The trial was stopped there. The detailed router routes incrementally only
within the session that routed the block, so the ECO runs as the detailed
routing stage's closing step (POST_DETAIL_ROUTE_TCL), where only the nets
that the repair touched are dirty.

Trial on run r01
----------------

The stage ``5_2_route`` of run r01 was run again from its global-routing
database with the ECO step at its end (6 threads, commit 81570ea's script).
The script's own lines, with the parasitics extracted from the routed wires
at the flow's slow and fast corners::

    ilkb eco: routed, extracted: setup WNS -2.2 ps, TNS -2.5 ps; hold WNS -18.1 ps
    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 15 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0046] Found 95 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 103 hold buffers.
    ilkb eco: repaired, new wires estimated: setup WNS 6.7 ps, TNS 0.0 ps; hold WNS 5.0 ps
    ilkb eco: after the ECO, extracted: setup WNS 6.6 ps, TNS 0.0 ps; hold WNS 3.9 ps

    Pin                                   Limit   Slew  Slack
    place6509/A                           320.0  321.0   -1.0 (VIOLATED)

The incremental detailed route started from 2,434 violations around the
touched nets and reached 0 in five iterations, in 23 minutes; the whole
stage took 92 minutes at 6 threads against 61 minutes for the first route
alone. One repaired net came back 1 ps over the slew limit once it was
routed, so the slew repair of the ECO now aims 5% under the limit (commit
b43ee78).

.. list-table::
   :header-rows: 1

   * - Figure (flow's corners, extracted)
     - Before the ECO
     - After the ECO
   * - setup WNS
     - -2.2 ps
     - +6.6 ps
   * - hold WNS
     - -18.1 ps
     - +3.9 ps
   * - pins over the slew limit
     - 15 (repair_design's count)
     - 1, by 1 ps
   * - DRC violations after routing
     - 0
     - 0
