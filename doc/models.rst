Protocol models
===============

The ordering rules of Chilkoot-ROB are checked in two Murphi models before the
RTL is written. The message model follows every read from request to release
through the messages that the transport engine, the tracker, the QP pipeline,
delivery and the banks exchange, with each message taken as one atomic step.
The pipeline model runs ``rob_admit`` cycle by cycle, with its memories, its
forwarding and the per-tag flags that it drives. Both are explored completely
by rumur at the smallest size at which requests meet on one QP, tag, cell and
bank. ``make model`` generates, compiles and runs them.

Message model
-------------

The model (``model/rob_messages.m``) holds the tag flags of ``rob_order``, the
free counts F and F_b, the start bank, the occupancy of each QP, the list of
linked reads of each QP, the two read slots of delivery, one egress entry, and
the transport engine's view of each of its reads. A scoreboard per QP holds the
reads granted and not yet delivered, in grant order.

.. list-table:: Messages and their rules
   :header-rows: 1
   :widths: 24 76

   * - Message
     - Rule in the model
   * - Grant
     - A read of QP q and n cells takes any free tag when ``CTRL.armed`` is 1,
       no unlink is waiting, 4 * (occ + held + n) <= F << c, every bank's share
       fits in F_b, and the start bank's queue holds an index
   * - Beat
     - Sent by the engine in offset order. Accepted into the tag's current
       cell when the tag is open and the offset equals the cells arrived,
       otherwise dropped. An accepted beat that is not the last takes the next
       cell from the next bank's queue and waits while that queue is empty
   * - Abort
     - A configuration write in flight in the request channel until it takes
       effect. Closes an open tag, sets held and starts the poison fill. No
       effect on a tag that is not open
   * - Release
     - Clears held, and returns the tag to the pool when its last beat has
       already left. No effect on a tag that is not held
   * - Pick
     - Delivery takes a tag that is head, done and not picked, sets picked
       and queues an unlink
   * - Unlink
     - Removes the head of its QP, makes the next read head and subtracts the
       read's cells from occ. Held counts the read from then on
   * - Bank read
     - Reads the next cell of the read in walk, adds 1 to F and F_b, and puts
       the beat into the egress entry. The cell index reaches its bank's queue
       in a later step
   * - Free
     - A freed index enters its bank's queue
   * - Delivery beat
     - Moves the egress entry out on ``dlv_``. The last beat retires the tag
       (pool, or delivered while held)
   * - Reset
     - Clears the block, leaves the engine's reads in flight as stale
   * - CTRL arm
     - The engine sets ``CTRL.armed`` once no read from before the reset has
       a beat to send

A message that its receiver does not expect stops the model with an assertion:
an unlink of a tag that is not head, a bank read of a tag that is not picked, a
pop from an empty queue, a beat out of issue order, a retire of a tag that is
not being delivered, an abort or release that meets a later read of its tag,
and a grant of a tag whose previous read can still send beats.

.. list-table:: Properties of the message model
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Check
   * - Tag ownership
     - Every tag is free or in exactly one place in its QP's scoreboard, with
       consistent flags. The head flag marks the oldest linked read
   * - Cell ownership
     - In every bank, queued, returning and owned cells add up to the bank's
       cells, and the owned cells are exactly those taken and not yet read by
       live reads
   * - Data
     - A delivered beat carries the data of that read and offset, or poison
       when the read was aborted
   * - Order
     - Beats of one QP leave in grant order and offset order, each once
   * - F consistent
     - F_b plus the unread cells reserved in bank b equals the bank size, and
       F is the sum of the F_b
   * - Threshold
     - occ equals the cells of the linked reads, occ + held is never below the
       QP's unread cells, and every grant meets the threshold on the exact
       count
   * - Deadlock
     - From every reachable state all tags can return to the pool (rumur
       liveness), and no state is stuck

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has 2 QPs, 3 tags, 2 banks of 2 cells and reads of 1 or 2 cells, with
at most one abort and one reset in a trace. Both QPs use alpha 1. The following
are left out:

* alpha codes other than 2, configuration reads, counters, error injection and
  SEC-DED,
* bank write staging and its shadow, and the fixed latencies of the data path,
* more than one egress entry and more than two unlinks in flight,
* the identity of cells, which is reduced to a count per bank of queued,
  returning and owned cells,
* head-of-line blocking on ``rsp_``, since each beat waits only for its own
  next cell (a waiting beat only waits for cells that are returning, so the
  channel cannot block for good),
* a second abort in a trace. A copy with two aborts a trace was run once on
  one thread and found no error in 7,444,851 states and 588 s, which is over
  the five-minute limit of ``make model``.

Pipeline model
--------------

The model (``model/rob_pipeline.m``) has one rule, which is one clock cycle. In
each cycle it chooses the request at the QP pipeline input, a beat for one open
tag, and a pick of one ready tag.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Action
   * - 0
     - The op enters, an unlink ahead of an admit. It reads its QP word and,
       for an unlink, the link of its tag. The memories return the contents as
       of the end of the cycle before, because a read and a write of one
       address in one cycle return the old data
   * - 1
     - Read data registered
   * - 2
     - The QP word is taken from the write of the op one ahead, else of the op
       two ahead, else from the memory. An unlink takes its tag's link the
       same way. The op decides, writes the QP word and the link, and sends
       its events to the tag flags

.. list-table:: Memories and flags in the pipeline model
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Fields kept
   * - ``u_qp_ram``
     - occ, busy, head tag and tail tag of each QP, one QP an entry. The
       alpha code and the pairing of QPs in a word are left out
   * - ``u_tag_rec_ram``
     - QP and cell count of each tag, read by delivery for the unlink
   * - ``u_tag_link_ram``
     - next tag, undefined after the tag's unlink
   * - ``u_cell_link_ram``
     - reduced to the number of cells that delivery walks, one a cycle
   * - ``u_arrival_ram``
     - cells arrived of each tag
   * - tag flags
     - free, open, done, head, picked, and unlinked. The pool register holds
       the lowest free tag of the cycle before

The pipeline has the one stall that the plan states: an admit enters stage 0
only when the op ahead of it is not an admit, because the pool register lags
one cycle. Unlinks never wait. A grant needs only a tag in the pool, so the
threshold, bank and queue conditions are left out, and configuration ops,
reset, initialization and held counts are not modelled. The size is 2 QPs, 3
tags and reads of 1 or 2 cells.

After every cycle the model checks that each QP's head, links and tail follow
the issue order of its granted reads that are not yet unlinked, that busy is
set exactly while the QP has such a read, that occ equals their cells, and that
the head flag marks the oldest of them. Every unlink must find its tag at the
head of its QP, and a grant must take a free tag. Liveness requires that all
tags can return to the pool from every state. Four cover properties show that
an admit on the QP of an unlinked only read is reached in each position around
the unlink (design review DR-2): two cycles and one cycle ahead, and one and
two cycles behind. Rumur fails the run when a cover is never hit.

Decisions taken in the models
-----------------------------

These rules are needed for the models to pass and must be stated in the
specification.

* The transport engine sends TAG_ABORT only for a read whose last beat it has
  not transferred, and it holds that last beat back until the ACK of the abort.
  "Abort of a tag that is not open has no effect" does not make this rule
  unnecessary. When the last beat and the abort are in flight together, the
  read can complete, leave on ``dlv_`` and its tag be granted to a read
  requested ahead of the abort, which the abort then poisons. Under the rule
  every abort finds its tag open, so every aborted tag is held and its release
  always finds it held.
* The engine writes ``CTRL.armed`` only when no beat of a read granted before
  the reset can still arrive.
* An unlink has priority over an admit, and no grant is decided while an
  unlink waits at the pipeline input.
* The unlink of a read writes its QP word before the read's last beat is
  transferred on ``dlv_``. The unlink finishes three cycles after the pick,
  while the first beat needs at least seven, so the RTL meets this by timing.
  The message model assumes it.
* Held counts a picked read only after its unlink has written the QP word, so
  until then the read counts in occ. A read may count in both for a cycle,
  which can only defer.
* Within stage 2 the write of the op one ahead has priority over the write of
  the op two ahead, for the QP word and for the link.
* The link of an unlinked tag is never read again unless the tag is granted
  and gets a successor, so the link memory needs no clearing. Idle is decided
  by comparing the forwarded tail with the tag.
* Admits enter the pipeline at most every second cycle, so that the pool
  register has seen the previous grant.
* When the engine sees a tag granted again, it forgets any release it still
  owed for the previous read of that tag. Under the first rule this never
  happens.

Results
-------

Both models were run with ``make model`` on rumur 2025.02.02, with two
verifier threads, C compiled with ``cc -O2 -mcx16``. Rumur has no option that
undefines idle fields, so the models undefine every field that is not in use
(empty slots, free tags, the head and tail of an idle QP, consumed links).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - Message model
     - 784,710
     - 3,615,828
     - 31 s
     - no error
   * - Pipeline model
     - 291,612
     - 2,321,324
     - 27 s
     - no error, every cover hit

Counterexamples
---------------

Each check was seen to fail on a deliberately wrong rule, applied to a copy of
the model. Every failure below is a sequence that the testbench must replay at
full size. The requests are given in the model's terms, where QP 0 and QP 1
have alpha 1 and bank b holds cells of bank b.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Wrong rule
     - Error reported
     - Sequence
     - Bench test
   * - Engine may send the last beat while its abort is in flight
     - ``abort of a read hits a later read of its tag``
     - A one-cell read on QP 1 gets tag T, the lowest tag that becomes free
       in this sequence. The engine sends TAG_ABORT(T) and
       then the read's only beat, which is accepted. The read is picked,
       unlinked and delivered, and a one-cell read on QP 1 requested ahead of
       the abort is granted tag T. The abort then closes the new read
     - ``test=abort``: last beat held until the ACK, then sent and dropped,
       its cell poisoned, tag held until release
   * - Engine may abort after the last beat
     - ``abort of a read hits a later read of its tag``
     - As above, with the beat sent before TAG_ABORT(T)
     - ``test=abort``: abort of a done tag has no effect and gets ACK
   * - Tag returns at its last bank read
     - ``qp lists hold the live reads``
     - A one-cell read on QP 0 gets its beat and is picked. Its bank read
       returns the tag to the pool while the beat still waits for ``dlv_``
     - ``test=backpressure``: ``dlv_ready`` low after a one-cell read, the
       next grant takes another tag
   * - No picked flag
     - ``unlink of a tag that is not the head of its qp``
     - A one-cell read on QP 0 is done and picked, and picked again before
       its unlink has written the QP word
     - ``test=workload`` scoreboard, and one read alone with ``dlv_ready``
       high is delivered once and FREE_CELLS reads 1024 after it
   * - Threshold without held
     - ``grant over the threshold``
     - One-cell reads on QP 0 and QP 1 (F = 2). The QP 0 read is picked and
       unlinked before its cell is read, then a two-cell read on QP 0 is
       granted, so QP 0 holds 3 cells against F = 2
     - ``test=admit``: a picked 64-cell read kept unread by ``dlv_ready``
       low, then a read of the same QP that passes only without held gets
       DEFER_THRESHOLD
   * - ``CTRL.armed`` written while old beats can arrive
     - ``tag granted while beats of its previous read can arrive``
     - A read gets tag T, the block is reset, the engine arms at once, and a
       new read gets tag T while the old read's beat is still to come
     - ``test=reset``: reads get DEFER_DISARMED until the arm, beats in the
       first cycle after reset are dropped
   * - No queue condition
     - ``free-index queue empty at a pop``
     - A two-cell read on QP 0 gets both beats, is picked and has its first
       cell read, so F_0 = 1 before the index returns. A second two-cell
       read on QP 0 takes the last queued bank 0 index, then a one-cell read
       on QP 1 starting in bank 0 is granted with an empty queue
     - ``test=backpressure``: pool drained with ``dlv_ready`` low, one cell
       read out, a one-cell read in the next cycle gets DEFER_QUEUE
   * - No bank condition
     - F_b below zero (integer overflow)
     - One-cell reads on QP 0, QP 1 and QP 0 fill bank 0. The QP 1 read is
       delivered, then a two-cell read on QP 1 starting in bank 1 is granted
       with no free cell in bank 0
     - ``test=banks``: one bank filled while F is large, then a read that
       needs a cell there gets DEFER_BANK
   * - No release write
     - liveness ``every read can complete``
     - An aborted and delivered tag stays held for good
     - ``test=abort``: release after delivery returns the tag
   * - No forwarding of the tag link
     - read of an undefined ``op.link``
     - QP 1 has one read, tag 0, that is done. An admit on QP 1 enters
       stage 0 in the cycle of the pick of tag 0, the unlink enters one cycle
       later and reads the link before the grant of tag 2 writes it, and then
       decides with the old link (admit one cycle ahead of the unlink)
     - ``test=admit``: a request for the QP of an only read in each cycle
       from three before to three after its pick
   * - No forwarding of the QP word
     - ``qp word matches the issue order``
     - Two one-cell reads on QP 0 enter two cycles apart. The second reads
       the QP word before the first has written it, finds the QP idle and
       becomes a second head
     - ``test=admit``: back-to-back reads of one QP at the full admit rate,
       delivered in grant order
   * - Forwarding from the op one ahead only
     - ``qp word matches the issue order``
     - As above, with the two reads two ops apart
     - as above
   * - Admits in consecutive cycles
     - ``grant of a tag that is not free``
     - Two reads enter in consecutive cycles and both take tag 0 from the
       pool register
     - ``test=admit``: back-to-back requests get different tags
   * - Retire only with both delivery slots full
     - liveness ``every read can complete``
     - A read walked by delivery never retires when no second read is picked
     - none (model check of the liveness property only)

The bench cases come from the sequences above. A full-size case must create the
same order of events with the same relative cycles, for example by holding
``dlv_ready`` or ``gnt_ready`` low.
