m03: mutants of the mended RTL
==============================

The mutant check draws its mutants from the RTL, so the RTL of commit
dc993ac gave a new draw. With the testbench of release 1.1 (commit a23186f,
before the tests of record d01) it left five survivors
(``signoff run signoff/ilkb.toml --only coverage,mutants -j 3``, 664 s):

::

    PASS  mutants      2 of 2 items passed, 664 s
    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Four of them are the survivors of record m02 under new numbers: 10 and 29
keep theirs, 106 is now 105 and 109 is now 108. The sign-off command itself
proved mutants 12 (the reset value of bit 0 in the first stage of the
``BURST_SHORT`` synchroniser) and 27 (``b_ready`` stuck at 1 in
``b_waiting`` of the transmit FIFO) equivalent. The new survivor was 100:

::

    survivor 100 (control): rtl/ilkb_tx.sv:316: 'push && take_head' stuck at 1, in the logic of u_tx.close_step

With the mutant, the close sweep after a ``clk_a`` reset moves past a
channel whose close is ready while the skid buffer is full, and that close
goes out only after the sweep has gone round every channel. The
specification now gives the order of the closes (Reset of one domain alone:
ascending channel order from channel 0), and the test ``close_order_a``
(run ``xoff``) checks it with ``tx_ready`` low for 4 to 16 cycles at a time
while the closes go out. On a copy of the RTL with the mutant put in by hand
that run fails:

::

    BENCH FAIL at 20766.130 ns: close bursts after the clk_a reset on channels 4 13 27 9 22 18 31 0, expected 0 4 9 13 18 22 27 31 (tx_ready low 4, high 3 cycles)

With ``tx_ready`` always high the mutant passes that test, so the catch rests
on the stalls. The check on the testbench of commit fe9f99a (7.8 minutes,
4 jobs):

::

    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    100,control,caught,"test=xoff,close_xoff_a,close_order_a",...

Proofs of the four survivors on the mended RTL
----------------------------------------------

``make mutant-proofs`` names the survivors by their new numbers
(``MUTANT_PROOFS = 10:90 29:4 108:96 105:99``), and the read-path wrapper of
mutant 10 drives the transmit FIFO's new ``unsent`` input as an input that
both copies share. The caught mutants that the scripts reject kept their
numbers.

The scripts ran on commit c080941 (mutant 10 with its time-out raised from
1,800 s to 5,400 s, because its induction now takes longer than 30 minutes),
each task on one core while run f8 routed beside them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Run time
   * - 10 (reject: 90)
     - proved by k-induction; 90 fails at step 17
     - 2,063 s (at a time-out of 1,800 s it ended undecided)
   * - 29 (reject: 4)
     - proved by k-induction; 4 fails at step 6
     - 1,609 s
   * - 108 (reject: 96)
     - proved by k-induction; 96 fails at step 1
     - 276 s
   * - 105 (reject: 99)
     - undecided: the induction fails
     - 83 s

::

    [m10/proof] summary: successful proof by k-induction.
    [m29/proof] summary: successful proof by k-induction.
    [m108/proof] summary: successful proof by k-induction.
    [m105/proof] engine_0.induction: ##   0:01:09  Assert failed in miter: m105_invariants.sv:90.7-90.64
    [m105/proof] DONE (UNKNOWN, rc=4)

On that first try the induction started from a state where queue 20 was
empty while a segment grant of it waited, its ready count at 1 and not
single (head 17, tail 228), with the drop and ``rest_open`` set and
``link_open`` clear. A close of the open packet then hit the empty queue, the
mended queue table set no close-pending because the packet was already being
dropped, and the next cycle held a dropping grant with ``rest_open`` clear.
That state is not reachable, because a segment grant leaves its successors
queued and the scheduler holds the queue busy until the resolve.

Mutant 105 closed
-----------------

Three invariants on queue 20 join ``m105_invariants.sv`` (commit 5cff9fe):

- the single flag equals ``head == tail`` (the RTL's own assertion, which
  the mutant script strips with the others);
- while a segment grant of the queue waits anywhere between the grant and
  its resolve, the queue is not empty;
- an empty queue is single, so every grant of an empty queue is a single or
  a close grant.

The base case of the same run checks each of them, and the property that
states the mutant's equivalence is unchanged. ``make mutant-proofs`` in a
clean clone of commit 5cff9fe, each task on one core beside run f9, passed
(exit 0, 4,269 s in all):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Reject
   * - 10 (reject: 90)
     - proved by k-induction, 2,058 s
     - 90 fails at step 17, 28 s
   * - 29 (reject: 4)
     - proved by k-induction, 1,546 s
     - 4 fails at step 6, 163 s
   * - 108 (reject: 96)
     - proved by k-induction, 259 s
     - 96 fails at step 1, 10 s
   * - 105 (reject: 99)
     - proved by k-induction, 183 s
     - 99 fails at step 2, 15 s

::

    SBY 23:24:57 [build/formal/mutants/m105/proof] summary: successful proof by k-induction.
    SBY 23:24:57 [build/formal/mutants/m105/proof] DONE (PASS, rc=0)
    SBY 23:25:12 [build/formal/mutants/m105/reject] DONE (FAIL, rc=2)

Every mutant of the mended RTL's draw that the testbench leaves is therefore
proved equivalent: 10, 29, 105 and 108 here, 12 and 27 by the sign-off
command itself. The sign-off command's own figures still count the first
four as survivors.
