x01: register pairing of the rtl check on scan-stitched netlists
================================================================

The ``rtl`` check of run s05 left 171 RTL registers without a partner and
then found 4,389 of 8,680 registers' next states different. The same netlist
passed all 7 items on its floorplan database, so the change lies in the
scan-stitching step (``3_1_place_gp_skip_io``). Between the two databases the
cells and their names are the same (8,770 ``SDFHx1`` flops each, the same
instance names and output nets); only the 8,770 ``SI`` pins differ, open at
the floorplan and tied to the previous flop's ``QN`` after stitching.
``scan_en`` and ``test_mode`` are held at 0 by the ``[[inserted]]`` table, so
in the mode the check compares, ``SI`` has no effect on any register.

Probe
-----

``make rtl-si-probe`` runs the ``rtl`` check on the scan-stitching database
as it is (``SI_PROBE=stitched``), and on copies written by
``scripts/si_probe.tcl`` with every ``SI`` pin open (``open``) or with every
``SI`` pin tied to the ``scan_in[0]`` port (``port``). ``make rtl-floorplan``
runs it on the floorplan database. All four ran on commit fb6d368 in a clone
whose build holds the databases of run f1 (commit 5ae233b, synthesis
identical to run r05: same ``1_2_yosys.v`` checksum).

.. list-table::
   :header-rows: 1

   * - Database
     - SI pins
     - rtl check
   * - floorplan (``2_floorplan``)
     - open
     - PASS, 7 of 7 items
   * - scan stitching (``3_1_place_gp_skip_io``)
     - previous flop's ``QN``
     - 5 of 6 items, registers fail (4,389 of 8,680)
   * - scan stitching, probe ``open``
     - open
     - PASS, 7 of 7 items
   * - scan stitching, probe ``port``
     - ``scan_in[0]``
     - PASS, 7 of 7 items

The stitched run's own lines:

::

    fail registers: 4389 of 8680 registers' next states differ from the RTL: u_deq.mark[0], u_deq.mark[11], ...
    note: 171 registers of the RTL have no partner: u_txfifo.write_ptr[3], u_txfifo.write_ptr[2], ...
    note: 149 registers of the final netlist have no partner: u_buf.select_stage1[0], u_buf.select_stage1[1], ...

``u_buf.select_stage1[0]`` is the name on both sides: the netlist's flop is
``u_buf.select_stage1[0]$_SDFF_PN0_``, as on the floorplan database where it
is paired.

Finding
-------

Pairing breaks only when a register's output reaches another register's
``SI`` pin, which is what a scan chain is. The tie to a port does not break
it, and in functional mode the three netlists are the same. The check is
therefore listed as a fault of the sign-off command (a ``tool:`` row of
``ilkb:rtl:registers`` and ``ilkb_eco:rtl:registers``). The design is not
changed for it: a chain through buffers or inverters would cost 8,770 cells
and still feed ``SI`` from a register.

Stand-in
--------

``make rtl-floorplan`` (part of ``make signoff``) proves the synthesised
netlist, with scan flops and without chains, against the RTL. ``equiv`` in
the full sign-off run proves the final netlist against the synthesised one in
functional mode. The rtl check's note stands on both floorplan runs: 127 of
27,739 compare points (``u_rx.word_share`` and others) rest on 20,000 random
cycles rather than a proof.

Retry at sign-off 1.6d
----------------------

The check was run again with the installed sign-off command, version 1.6d
(``signoff run signoff/ilkb.toml --only rtl``), on run f2's final database
(commit 4a285bb's build). It reads the same, in 521 s:

::

    OPEN  rtl          5 of 6 items passed, 521 s
            fail registers: 4389 of 8680 registers' next states differ from the RTL: u_deq.mark[0], u_deq.mark[11], ...
            note: 171 registers of the RTL have no partner: u_txfifo.write_ptr[3], ...
            note: 149 registers of the final netlist have no partner: u_buf.select_stage1[0], ...

The ``tool:`` rows stand.
