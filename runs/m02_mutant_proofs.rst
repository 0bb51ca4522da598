m02: equivalence proofs of the mutant survivors
================================================

The mutant check was run again in a clone of commit abe51e8, whose RTL is
that of the frozen commit 81570ea
(``signoff run signoff/ilkb.toml --only mutants -j 4``, 359 s). It drew the
same mutants as in record m01 and left the same four survivors:

::

    PASS  mutants      2 of 2 items passed, 359 s
    note: survivor 10 (all): rtl/ilkb_buf.sv:151: u_buf.read_priority stuck at 1 in '!read_priority', in the logic of u_buf.read_bank_go
    note: survivor 29 (all): rtl/ilkb_rx.sv:326: bit 1 of 'remap_state | (check_remap_hot[index] ? channel_state[index] : CLOSED)' stuck at 0 in 'remap_state | (check_remap_hot[index] ? channel_state[index] : CLOSED)', in the logic of u_rx.remap_state (Yosys's $or, pin A, bit 1 of 2)
    note: survivor 106 (control): rtl/ilkb_qtab.sv:295: u_qtab.link_open[20] stuck at 0 in 'drop_decision ? link_open[queue] : !tail_eop[queue]', in the logic of u_qtab.g_row[20].link_open_after_grant
    note: survivor 109 (control): rtl/ilkb_cg.sv:12: u_qtab.g_row[4].u_cg_row.enable stuck at 1 in 'enable | reset_active', in the logic of u_qtab.g_row[4].u_cg_row.open_request

The OR of mutant 29 lies inside the loop over channels. In the mutated
netlist it is the OR that adds channel 2, so the mutant loses bit 1 of the
state of channels 0 and 1 only.

Method
------

``formal/mutants/apply.py`` writes two copies of the RTL under
``build/formal/mutants/mNUMBER`` (``gold`` and ``gate``) and changes the
``gate`` copy by one text edit at the place that the mutant check names. In
both copies the RTL's own concurrent assertions are removed, because they
speak of the whole chip's inputs, and every register behind an ``ilkb_cg``
moves onto the ungated clock with ``enable | reset_active | scan_en`` as its
enable. This is the condition that the ``ilkb_cg`` wrapper gives the clock
gate cell, which the cell latches while the clock is low, so the register
loads on exactly the edges at which the gated clock would rise.

Each ``formal/mutants/mNUMBER.sby`` reads both copies with ``read_slang``
and exposes every register that both copies hold as an output, so the miter
of ``miter -equiv`` compares every register as well as every port at every
step. Every register starts at 0 in both copies, the reset is assumed low in
the first cycle, and all other inputs are free. The invariants that the
induction needs are asserted by a checker bound into the ``gold`` copy and
proved by the same run. Each script has a ``proof`` task on the survivor and
a ``reject`` task on a mutant of the same unit that the testbench catches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Invariants asserted
     - Notes
   * - 10
     - ``ilkb_buf``, ``ilkb_deq`` and ``ilkb_txfifo`` wired as in ``ilkb``
       (``formal/mutants/readpath.sv``)
     - none
     - the read select (``select_stage1``, ``select_stage2``) and
       ``read_data`` are left out of the compared registers; the RAM macros
       become ports, so both copies read the same words and their pins are
       compared; ``scan_en`` is held at 0 as the ``[[inserted]]`` table of
       the sign-off configuration holds it; two clocks, ``clk_a`` with an
       edge at every other step and ``clk_b`` free
   * - 29
     - ``ilkb_rx``
     - no channel state is 2'b11, ``check_remap_hot`` has at most one bit
       set
     - one clock
   * - 109
     - ``ilkb_qtab``
     - on row 4, ``ready_three == (ready > 2)`` and
       ``single == (head == tail)``
     - one clock, ``scan_en`` free

The buffer alone is not equivalent under mutant 10, because the extra load
changes ``read_data`` at its port. The dequeue unit forwards ``read_data``
only inside ``wr_entry``, and the TX FIFO stores ``wr_entry`` only on a
write, so the TX FIFO is the smallest enclosing unit. ``scan_en`` must be
held there, because with ``scan_en`` at 1 every FIFO row opens and stores
``wr_entry`` whether or not it is valid.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Method
     - Outcome
     - Run time
   * - 10
     - ``read_priority`` stuck at 1 in ``read_bank_go``
     - k-induction, depth 12 steps (6 ``clk_a`` cycles)
     - equivalent (proved)
     - 963 s
   * - 90 (reject for 10)
     - ``read_zero | !collide | read_wins`` inverted in ``read_accept``
     - bounded check, depth 40 steps
     - trace at step 17, not equivalent
     - 16 s
   * - 29
     - bit 1 of the ``remap_state`` OR that adds channel 2 stuck at 0
     - k-induction, depth 3
     - equivalent (proved)
     - 1,271 s
   * - 4 (reject for 29)
     - ``check_remap`` stuck at 0
     - bounded check of the same run, depth 12
     - trace at step 6, not equivalent
     - 112 s
   * - 109
     - row 4's clock gate held open
     - k-induction, depth 3
     - equivalent (proved)
     - 137 s
   * - 96 (reject for 109)
     - row 18's ``open_request`` inverted
     - bounded check of the same run, depth 3
     - trace at step 1, not equivalent
     - 7 s
   * - 106
     - ``link_open[20]`` stuck at 0 under ``drop_decision``
     - not run
     - survivor
     - 

The tools' closing lines:

::

    [m10/proof] engine_0.induction: ##   0:16:01  Temporal induction successful.
    [m10/proof] summary: successful proof by k-induction.
    [m10/proof] DONE (PASS, rc=0)
    [m10/reject] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_3776 at  step 17
    [m10/reject] DONE (FAIL, rc=2)
    [m29/proof] engine_0.induction: ##   0:19:08  Status: passed
    [m29/proof] summary: successful proof by k-induction.
    [m29/proof] DONE (PASS, rc=0)
    [m29/reject] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_9892 at  step 6
    [m29/reject] DONE (FAIL, rc=2)
    [m109/proof] engine_0.induction: ##   0:02:13  Temporal induction successful.
    [m109/proof] summary: successful proof by k-induction.
    [m109/proof] DONE (PASS, rc=0)
    [m109/reject] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_18693 at  step 1
    [m109/reject] DONE (FAIL, rc=2)

Mutant 96 differs at the first edge, because row 18's gate stays shut
during reset and the row keeps its start values (``row_empty`` and
``row_single`` at 0 instead of 1). The ``reject`` task of the mutant 29
script first ran at depth 3, where the bounded check passed and the
induction failed (``DONE (UNKNOWN, rc=4)``), since a remap write must follow
an open burst before ``check_remap`` matters. The ``reject`` task of the
mutant 10 script first ran at depth 12 in proof mode with the same outcome,
because no read reaches the banks before the link is up. Both ``reject``
tasks were then set to the depths in the table.

Not run or not proved
---------------------

Mutant 106 stays a survivor. Its argument rests on the dequeue unit: a
resolve that reopens ``link_open`` carries ``resolve_drop``, which the
dequeue unit sets for every entry that was granted with the drop, so the
queue table alone with free inputs is not expected to hold. A proof over the
queue table, scheduler and dequeue unit together was not run in this
record.

The proofs do not change the mutant check's own figures: mutants 10, 29 and
109 still count as survivors there, and the mutant check was not run again
after them. The proof of mutant 10 holds with ``scan_en`` at 0 only, and
the proofs of 29 and 109 hold for one clock, which is the only clock of
``ilkb_rx`` and ``ilkb_qtab``. All proofs start from zeros in both copies;
a start from the same arbitrary values was not tried.
