s10: run f9, the mended RTL with the second routed ECO
=====================================================

Run f9 is ``make signoff SIGNOFF_RECORD=--record`` with an empty HOME and
8 threads, in the clone of run f8 moved to the flow of record c05. Run f8's
stages up to ``5_2_route.odb`` (commit dc993ac) were kept, because nothing
they read changed: the RTL, the constraints and the flow up to detailed
routing are the same, and the balancing and timing ECO at the end of
detailed routing became procedures in ``flow/eco.tcl`` with the same
commands. Every later stage was run again.

The second routed ECO took four tries:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
   * - 07c6a9a (ECO as the fill step's hook)
     - stopped at its first procedure, whose variables the hook did not share
   * - 782fab3
     - stopped at the global route: the fill step's session has no ``GLOBAL_ROUTE_ARGS``
   * - 88ed0f8
     - routed 138 nets again and balanced the clocks (57 min), then stopped in
       ``repair_design`` (RSZ-0074), since that session knew no global route
       of the untouched nets
   * - ff2706e
     - the ECO in two sessions of its own (record c05); the second session ran
       the timing ECO and the fill

The first session of ff2706e was not run again. Its database is the one that
try 88ed0f8 wrote, after the same commands, for sign-off's extraction ahead of
its timing ECO (``5_3_route_eco_before``), and it was copied as
``5_3_route_rerouted.odb``. The second session started at 23:20 and wrote
the filled database at 00:14, and the final database and GDS followed at
00:24. The frozen build's sign-off run reported stale pending rows, so it was
repeated on commit c458d0e, whose pending list drops them, with nothing else
changed.

Second routed ECO
-----------------

The first session picked 73 of the 335 nets between clock buffers, moved 9
cells out of the rows under the banks and put a delay buffer at each of the
24 scan-in ports, and routed 138 nets again (no violation left after six
passes of the detailed router). Its clock balancing then read, at SS on the
extracted wires:

::

    ilkb clock balance: clk_a before, latest 342.5 ps, earliest 271.8 ps, skew 70.7 ps, 499 ps outside 268 to 328 ps
    ilkb clock balance: clk_a after, latest 333.8 ps, earliest 268.3 ps, skew 65.6 ps
    ilkb clock balance: clk_b after, latest 220.9 ps, earliest 175.5 ps, skew 45.4 ps
    ilkb clock balance: swaps {L to SL} 6 {SL to L} 1

Run f8 read 393.4 / 153.0 ps at the same point before its first balancing.
Of the nine cells, seven left the row under the banks. The clock trunk
buffer and ``clkbuf_leaf_67_clk_a_root_regs`` went back into it when the
moved cells were legalised.

The timing ECO of the second session, on sign-off's parasitics:

::

    ilkb eco: routed, sign-off parasitics: slow, setup WNS -10.4 ps at 7 failing endpoints, hold WNS 6.8 ps at 0 failing endpoints
    ilkb eco: routed, sign-off parasitics: fast, setup WNS 173.3 ps at 0 failing endpoints, hold WNS -18.2 ps at 15 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: slow, setup WNS 10.2 ps at 0 failing endpoints, hold WNS 18.1 ps at 0 failing endpoints
    ilkb eco: after the ECO, sign-off parasitics: fast, setup WNS 173.5 ps at 0 failing endpoints, hold WNS 6.0 ps at 0 failing endpoints

It inserted 8 setup buffers, 71 hold buffers and 9 slew buffers, and resized
10 cells (9 of them by Vt).

Sign-off runs
-------------

The frozen build's sign-off run inside ``make signoff`` read the pending list
of commit ff2706e and failed slack and IR only because four rows no longer
had a miss under them:

::

    fail pending/setup/func/SS: nothing fails under the pending row ilkb:slack:setup/func/SS: remove the row
    fail pending/drop/VSS: nothing fails under the pending row ilkb:ir:drop/VSS: remove the row
    SIGNOFF FAIL ilkb (not signed off): 25 passed; failed: ir, slack; open: goals; ...

On commit c458d0e, with those rows and the ECO build's ``rtl`` row taken out,
the frozen build's run (``--out build/signoff/ilkb_f9 --record``, 2,573 s)
and the ECO build's run inside ``make signoff`` read:

::

    SIGNOFF OPEN ilkb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ilkb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen build
     - ECO build
   * - setup/func/SS
     - +10.2 ps, ``u_deq.resolve_queue[1]`` to ``u_qtab.g_row[22].row_single``
     - +6.1 ps, ``u_deq.queued_count[0]`` to ``u_sched.eligible[9]``
   * - hold/func/FF and hold/shift/FF
     - +6.0 ps, ``u_buf.hold0_data[99]`` to the SI pin of ``u_buf.hold1_data[99]``
     - +2.7 ps, ``u_qtab.g_row[25].row_head[2]`` to the SI pin of ``u_qtab.g_row[15].row_head[7]``
   * - worst slew / capacitance
     - 284.5 ps at SS / 16.05 fF
     - 308.6 ps at SS / 17.5 fF
   * - IR drop, VDD / VSS
     - 1.63% / 1.80% (12.6 mV at the clock trunk buffer)
     - 1.67% / 1.85%
   * - ``rtl``
     - 7 of 7 (8,778 of 8,894 registers' next states proved; 116 of 27,877 compare points rest on 20,000 random cycles)
     - 7 of 7, the same counts
   * - ``frozen``
     - not applicable
     - 6 of 6, no change
   * - goals: standard-cell power, placed cells
     - 17.762 mW, 61,926 (limits 15.9 mW, 54,000)
     - 18.06 mW, 61,926

The ``rtl`` check passes in the ECO build too, so its ``tool:`` row has left
the pending list. The two goals stay open, deferred as before.

Clock and own checks
--------------------

``make check-clock`` on the frozen build and ``make eco-checks`` on the ECO
build, insertion / skew in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Frozen SS
     - Frozen TT
     - Frozen FF
     - ECO SS
     - ECO TT
     - ECO FF
   * - ``clk_a``
     - 332.3 / 65.4
     - 276.8 / 67.2
     - 247.3 / 70.2
     - 342.8 / 69.9
     - 286.0 / 71.8
     - 255.7 / 74.6
   * - ``clk_b``
     - 220.9 / 45.4
     - 169.3 / 36.2
     - 140.8 / 31.6
     - 222.4 / 45.9
     - 170.5 / 36.6
     - 141.8 / 31.9

Both builds meet 350 / 80 ps at every corner. The latest ``clk_a`` sink is
``u_qtab.g_row[15].row_discard`` in both.

Passed in the frozen build: ``check-floorplan`` (aspect 1.600, 52.2% at the
floorplan, chains of 83 to 401 flops), ``check-clock-bad``, ``rtl-floorplan``
(7 of 7), four-state on the RTL (6,403 samples, no miss), ``scan-shift``
(24 chains, 8,848 flops), ``vt-mix`` (6.6% SLVT; 77 SLVT and 2 RVT of 1,218
clock buffers, 6.5% outside LVT; 92 gates in LVT), ``own-checks-bad`` and
``kit-update-bad``. In the ECO build ``eco-checks`` passed the clock check,
``scan-shift``, ``vt-mix`` (6.7% SLVT, no banned cell), ``banned-bad`` and
the instance count (48 cells swapped, 7 LVT and 41 RVT to SLVT, nothing
added, removed, resized or moved).

Four-state on the final netlists failed in both builds: the simulation ran
past the script's 240 s bound (``four-state: MISS vvp ran past 240 s``), the
frozen build's once more on its own at low load after the run, and both again
with a 900 s bound. The simulation of the frozen build's netlist, run directly
for 240 s with its output kept, shows why it does not end:

::

    four_state: MISS tx_ctrl is x1 at 256.300 ns
    four_state: MISS tx_data is xxxxxxxxxxxxxxxxX00000Xx00xXXxxx with tx_valid at 256.300 ns
    four_state: MISS rxfc_link_xoff is x at 1045.451 ns
    four_state: MISS rxfc_xoff is xxxxxxxxxxxxxxxx0000000000000000 at 1046.392 ns

The transmit unit sends unknown words right after the resets, so packets
never complete and each phase waits out its 20 us limit. The RTL passes the
same testbench (6,403 samples, no miss), and release 1.1's netlist passed it
in run f7. The same script on run f9's synthesised netlist (``1_synth.odb``)
and floorplan netlist (``2_floorplan.odb``) also ran past a 300 s bound, and
the synthesised netlist, run directly, prints the same four lines at the same
times. The misses therefore come with the mended RTL's synthesis, not with
the layout or either ECO. The cause has not been found.

Views
-----

``make views`` wrote both builds' views, one session a corner (slow, typical,
fast and the shift-mode constraints), with GDS, LEF, netlist and pin order.
``make signoff`` ended with status 1, from ``four-state-netlist`` and the
four-state step of ``eco-checks``.
