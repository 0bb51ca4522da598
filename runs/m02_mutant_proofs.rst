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
   * - 106
     - ``ilkb_qtab``, ``ilkb_sched`` and ``ilkb_deq`` wired as in ``ilkb``
       (``formal/mutants/grantpath.sv``)
     - on queue 20, listed below
     - one clock, ``scan_en`` free. No RAM macro lies in these units, so
       the buffer's read ports are inputs that both copies share

The buffer alone is not equivalent under mutant 10, because the extra load
changes ``read_data`` at its port. The dequeue unit forwards ``read_data``
only inside ``wr_entry``, and the TX FIFO stores ``wr_entry`` only on a
write, so the TX FIFO is the smallest enclosing unit. ``scan_en`` must be
held there, because with ``scan_en`` at 1 every FIFO row opens and stores
``wr_entry`` whether or not it is valid.

The queue table alone is not equivalent under mutant 106. Its
``resolve_drop`` and grant rows are inputs there, and a bounded check of the
table by itself (task ``alone``) reaches a difference at step 5. A mark sets
``drop`` and close-pending, the close grant clears ``link_open``, a resolve
with ``resolve_drop`` at 0 reopens it while ``drop`` stays set, and the next
single grant then decides the drop with ``link_open`` at 1. In the design
that resolve cannot arrive. A resolve belongs to a segment grant, and the
scheduler holds the queue busy from that grant to its resolve, so the close
grant cannot come in between. A segment grant made after the close grant
loads ``drop_decision`` into both ``drop`` and the entry's drop bit, and the
dequeue unit returns that bit, or the abort of the entry, as
``resolve_drop``. The queue table with the scheduler and the dequeue unit is
therefore the smallest enclosing set.

The checker bound into the ``gold`` copy asserts these invariants for
queue 20. A grant counts as waiting from the grant information register
until its resolve register, in the two queue slots and in the link stage
before ``PHASE_DONE``, when it is neither a close nor a single grant.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Holds because
   * - ``queued_count`` is never 3, and the link stage before
       ``PHASE_DONE`` holds neither a close nor a single grant
     - the dequeue unit's own pipeline
   * - a busy queue is not eligible, and a segment grant row implies busy
     - the scheduler sets ``busy`` with the grant and drops eligibility
   * - at most one grant waits, and while one waits the queue is busy and
       has no grant row
     - busy is cleared only by the resolve
   * - while ``drop`` is set without close-pending, a waiting grant has
       ``rest_open`` and its drop or abort bit (``resolve_drop`` at the
       resolve register)
     - the grant copies ``drop_decision`` into the entry, and a mark sets
       close-pending
   * - ``link_open``, ``drop`` and ``rest_open`` are never set together
       without close-pending
     - the claim of the mutant, and the close grant clears ``link_open``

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
     - k-induction, depth 4
     - equivalent (proved)
     - 158 s
   * - 99 (reject for 106)
     - row 10's ``row_link_open`` inverted
     - bounded check of the same run, depth 8
     - trace at step 2, not equivalent
     - 8 s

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
    [m106/proof] engine_0.induction: ##   0:02:34  Temporal induction successful.
    [m106/proof] summary: successful proof by k-induction.
    [m106/proof] DONE (PASS, rc=0)
    [m106/reject] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_20811 at  step 2
    [m106/reject] DONE (FAIL, rc=2)
    [m106/proof_z3] engine_0.induction: ##   0:04:15  Temporal induction successful.
    [m106/proof_z3] DONE (PASS, rc=0)
    [m106/reach] summary:   reached cover statement miter._witness_.check_flatten_gold__9719 at m106_reach.sv:23.7-23.54 step 7
    [m106/reach] DONE (PASS, rc=0)
    [m106/alone] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_18689 at  step 5
    [m106/alone] DONE (FAIL, rc=2)

Mutant 96 differs at the first edge, because row 18's gate stays shut
during reset and the row keeps its start values (``row_empty`` and
``row_single`` at 0 instead of 1). The ``reject`` task of the mutant 29
script first ran at depth 3, where the bounded check passed and the
induction failed (``DONE (UNKNOWN, rc=4)``), since a remap write must follow
an open burst before ``check_remap`` matters. The ``reject`` task of the
mutant 10 script first ran at depth 12 in proof mode with the same outcome,
because no read reaches the banks before the link is up. Both ``reject``
tasks were then set to the depths in the table.

Mutant 99 differs at the second edge. With ``scan_en`` at 1 in the first
cycle after reset, row 10 loads the inverted ``link_open`` of the mutant, so
``row_link_open`` differs in the next step. The ``reach`` task of the mutant
106 script covers the mutated select from reset. It reaches
``granted_single_here`` with ``drop_decision`` set on queue 20 at step 7,
after a single grant of an open packet, a mark while the link is down and
the close grant, and ``link_open`` is 0 there (12 s). The ``proof_z3`` task
repeats the proof with z3 (260 s), and the ``alone`` task ran for 219 s.

Not run or not proved
---------------------

The proof of mutant 106 leaves every input of the three units free that
another unit drives in ``ilkb``. These are the enqueue unit's commits and
closes, the buffer's read ports, ``xon``, and the TX FIFO's ``wr_space``,
``link_up``, ``flush`` and ``flush_queues``. Its invariants are written for
queue 20 only, the one row that the mutant changes. No testbench test was
added for 106, because the proof shows that none can kill it.

The proofs do not change the mutant check's own figures. Mutants 10, 29,
106 and 109 still count as survivors there, and the mutant check was not
run again after them. The proof of mutant 10 holds with ``scan_en`` at 0
only, and the proofs of 29, 106 and 109 hold for one clock, which is the
only clock of ``ilkb_rx``, ``ilkb_qtab``, ``ilkb_sched`` and ``ilkb_deq``.
All proofs start from zeros in both copies. A start from the same arbitrary
values was not tried.

``make mutant-proofs`` runs every pair in turn. On commit 42306fa its first
three pairs (10, 29 and 109 with their rejects) passed in 34 min 50 s, with
the machine shared by a flow run, and the pair 106:99 passed alone in a
second run of the target (``MUTANT_PROOFS=106:99``). The sign-off command's
mutant check was not run again after the proofs, so its own figures still
count the four mutants as survivors.
