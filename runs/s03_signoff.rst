r03 and s03: every net routed again after the ECO, and the cause of the lost end patches
=========================================================================================

Run r03 is ``make signoff SIGNOFF_RECORD=--record`` in the clean clone of
run r02, pulled to commit 263ab5a and restarted from detailed routing (the
stages up to global routing had not changed). Commit 263ab5a took the lost
end patches of run s02 for a fault of the incremental detailed route, so
the ECO destroyed the wires of every signal net after its repair and routed
them all again from the updated guides, with a hold margin of 10 ps.

Flow (run r03)
--------------

::

    ilkb eco: routed, extracted: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS -2.4 ps
    [INFO RSZ-0038] Inserted 28 buffers in 22 nets.
    [INFO RSZ-0046] Found 619 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 556 hold buffers.
    ilkb eco: repaired, new wires estimated: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 10.0 ps
    ilkb eco: wires of 55340 signal nets destroyed; detailed routing again from the guides
    ilkb eco: after the ECO, extracted: setup WNS -12.6 ps, TNS -103.6 ps; hold WNS 7.3 ps

The second full detailed route ended with 0 violations. The stage took 90
minutes at 8 threads (peak 27.7 GB), against 59 for run r02.

Sign-off (run s03)
------------------

::

    SIGNOFF FAIL ilkb (not signed off): 21 passed; failed: routing, drc, lvs,
    slack; open: rtl, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s02
     - Run s03
   * - setup slack, func, SS
     - +6.3 ps
     - -12.6 ps (13 endpoints, ``u_rx.check_hot`` to ``u_rx.held_data``)
   * - hold slack, func and shift, FF
     - -1.7 ps (2 endpoints)
     - +5.3 ps
   * - hold slack, shift, SS
     - +18.7 ps
     - +25.8 ps
   * - signal slew over 320 ps
     - none
     - 2 pins at SS (354.5 ps), 8 at FF (322.8 ps)
   * - clock slew at TT (limit 60 ps)
     - 106 ps at 45 pins
     - 106 ps at 42 pins
   * - router's markers, sign-off's routing check
     - 34,499
     - 34,482
   * - DRC errors in the GDS
     - 26,008
     - 26,089
   * - cells after routing
     - 59,307
     - 59,747
   * - IR drop
     - 2.14%
     - 2.15%

Routing every net again did not bring the end patches back: the markers are
the same in kind and number. What both runs share, and run r01 (clean in
s01) did not, is the ECO's last step: ``extract_parasitics`` in the routing
session, after the last detailed route and before the flow writes the
database. OpenROAD's extraction re-encodes the wires it measures
(``odb::orderWires``), and the re-encoding drops the short pieces that the
router adds for minimum area and via enclosure; the OpenROAD project's issue
"extract_parasitics corrupts the routing it measures" reports the same on
another kit, from 0 to 599 DRC violations. The router's own count is taken
before the extraction, so it read 0.

Fix, commit 7358d2c: the ECO writes a copy of the database, extracts it in a
separate OpenROAD session, reads the SPEF back and deletes the copy, so the
routing session never runs the extraction. The incremental route of the
touched nets, which kept setup at +6.3 ps in run s02, is restored. The
extraction step was run alone on run r03's database, and wrote the SPEF
from the separate session; given an extraction rules file that does not
exist, the separate session crashed and the step stopped with an error
("child killed: segmentation violation"), so a failed extraction stops the
stage rather than leaving the timing on estimated wires; a whole run of commit 7358d2c is the next step
and is not recorded here.

Project's own checks on run r03: ``check-clock`` fails (clk_a insertion
394.1 ps and skew 102.3 ps at the slow corner, skew 88.8 and 86.0 ps at the
typical and fast corners; the latest sinks are behind the clock gates of
``u_buf``'s hold registers); ``check-floorplan``, ``four-state``,
``scan-shift`` and ``vt-mix`` pass, and each check fails on its bad input.

The layout picture of the README is that of run r04 (s04_signoff.rst).
