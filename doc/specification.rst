Chilkoot-ROB specification
==========================

Chilkoot-ROB is the RDMA read reorder buffer of one 400G SmartNIC port. It
admits read requests from the transport engine against a shared pool of 1,024
cells of 64 bytes, writes the response beats of up to 256 outstanding reads
into four banks protected by a (72,64) SEC-DED code, and delivers the reads of
each queue pair (QP) to host DMA in issue order. Beats of different reads
arrive in any order. The block runs in one clock domain at 1.0 GHz in ASAP7
and is built on two levels, the top ``rob_top`` and the bank partition
``rob_bank``, which is hardened once and placed four times (``u_bank0`` to
``u_bank3``).

The ports, the configuration registers, the response codes and the outcome
wherever two requests meet are specified in :doc:`interface`, which is binding
and is not repeated here.

Design overview
---------------

A read request names a QP and a byte length of 1 to 4096 and needs
n = ceil(len / 64) cells. Admission grants it a tag only when the QP's share
of the cell pool stays within alpha times the free cells, where alpha is set
per QP as a power of two from 1/4 to 4. Cell k of a read lies in bank
(s + k) mod 4, where s is the read's start bank. Consecutive cells of a read
thus fall in consecutive banks, which is the sequential interleaving of a
multibanked cache (Hennessy and Patterson, Memory Hierarchy Design, The Ten
Advanced Optimizations, item 4, and Cache Optimization: Hardware Techniques,
section 3B). Each tag works as a miss status holding register of a
nonblocking cache (item 5 and section 4 of the same documents), so the beats
of different reads may return in any order while the beats of one read
arrive in offset order.

The response path encodes each beat into a 576-bit codeword and writes it
into a cell taken from the free-index queue of its bank. The cells of a read
are linked in a chain. When the last beat of a read has been written, the
read is done. A read that is both done and the oldest linked read of its QP is
ready, and the delivery engine picks one ready read at a time, walks its
chain, reads one cell per cycle and frees it. The read data passes a
crossbar, a SEC-DED check and an egress buffer before it leaves on ``dlv_``.

The data path moves one beat in and one beat out per cycle. A 64-byte read
response takes about 150 bytes on a 400 Gb/s link, so the link brings about
0.33 reads per cycle at 1.0 GHz. The per-read control path is therefore built
for one read admitted and one read unlinked every two cycles. The reads of one
QP leave at most one every six cycles, so the data path is full only when the
QPs with ready reads bring at least six cells in six cycles (one QP with reads
of six cells or more, or three QPs with reads of two cells).

.. list-table:: Main parameters
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Value
     - Where set
   * - Cells, cells per bank, banks
     - 1,024, 256, 4
     - ``rob_pkg``
   * - Tags, QPs
     - 256, 256
     - ``rob_pkg``
   * - Codeword per cell
     - 576 bits (512 data, 64 check)
     - ``rob_pkg``
   * - Write staging depth ``STAGE_DEPTH``
     - 3, or 2 in the reduced build
     - ``ROB_STAGE_DEPTH`` define
   * - Egress buffer depth ``EGRESS_DEPTH``
     - 10 entries
     - ``rob_pkg``
   * - Free-index queue depth ``FLQ_DEPTH``
     - 8 entries
     - ``rob_pkg``
   * - Read latency, issue to ``dlv_valid``
     - 6 cycles, limit 9
     - fixed by the pipeline

Units and pipeline
------------------

``rob_top`` contains the control units, the response and delivery data
paths, two of the five register files of the top and the four bank instances.
The other three register files belong to the units that own them.

.. list-table:: Units of ``rob_top``
   :header-rows: 1
   :widths: 24 14 62

   * - Module
     - Instance
     - Function
   * - ``rob_reset_sync``
     - ``u_reset_sync``
     - Two-stage synchronizer and 8-cycle stretch of ``rst_n``
   * - ``rob_config``
     - ``u_config``
     - Request decode, configuration registers, counters, abort, release
       and injection commands
   * - ``rob_admit``
     - ``u_admit``
     - QP pipeline, threshold compare, free counts, start bank, grant
       channel, owns ``u_qp_ram`` and ``u_tag_link_ram``
   * - ``rob_ingress``
     - ``u_ingress``
     - Response channel, skid buffer, eight SEC-DED encoders, error
       injection
   * - ``rob_tracker``
     - ``u_tracker``
     - Beat checks, cell allocation, chain links, bank write issue, abort
       fill, owns ``u_arrival_ram``
   * - ``rob_order``
     - ``u_order``
     - Per-tag flags, tag pool, ready set and pick
   * - ``rob_deliver``
     - ``u_deliver``
     - Unlink, held counts, record read, chain walk, bank read issue
   * - ``rob_egress``
     - ``u_egress``
     - Return alignment, read crossbar, SEC-DED check and correct, egress
       buffer, delivery channel
   * - ``rob_fl_queue``
     - ``g_bank[b].u_fl_queue``
     - Prefetched free indices of bank b
   * - ``rob_bank_shadow``
     - ``g_bank[b].u_shadow``
     - Copy of the staging occupancy of bank b
   * - ``rob_rf_128x64``
     - ``u_tag_rec_ram``, ``u_cell_link_ram``
     - Tag records and cell chain links
   * - ``rob_bank``
     - ``u_bank0`` to ``u_bank3``
     - Bank partition

.. list-table:: Units of ``rob_bank``
   :header-rows: 1
   :widths: 24 14 62

   * - Module
     - Instance
     - Function
   * - ``rob_bank``
     - (partition)
     - Port registers, write staging, read forwarding, output register
   * - ``rob_cell_store``
     - ``u_cell_store``
     - Four payload SRAMs and one check-bit SRAM at one address
   * - ``rob_free_list``
     - ``u_free_list``
     - Fresh-cell counter, free-index FIFO in ``u_free_ram``, credits

Memories, clock gates and synchronizers are used only through the wrappers
``rob_sram_256x128``, ``rob_sram_256x64``, ``rob_rf_128x64``,
``rob_rf_64x64``, ``rob_clock_gate`` and ``rob_reset_sync``.

The flow of one read through the units is as follows.

#. ``rob_config`` decodes the request and hands ``rob_admit`` one operation
   per request, in request order.
#. ``rob_admit`` reads the QP word, decides the grant two cycles later,
   writes the QP word, the tag record and the tag link, and queues the
   response for ``gnt_``. ``rob_order`` opens the tag.
#. ``rob_ingress`` registers each beat, encodes it and passes it to
   ``rob_tracker``, which checks it against the tag's flags and arrival
   record, writes it to a bank and links the next cell.
#. The last cell marks the tag done in ``rob_order``. When the tag is also
   head of its QP it becomes ready.
#. ``rob_deliver`` picks the ready tag, reads its tag record, sends the
   unlink to ``rob_admit`` and walks the chain, issuing one bank read per
   cycle.
#. ``rob_egress`` aligns the returned codewords, corrects them and sends the
   beats on ``dlv_``. The transfer of the last beat retires the tag.

Each unit takes its reset from a register that the reset synchronizer
drives (``core_rst_n`` for the top units, ``bank_rst_n[b]`` for bank b), so
that the reset net is pipelined like any other signal.

Memories
--------

The block holds 29 macros: six in each bank and five in the top. Every
two-port register file sees at most one read and one write per cycle. Read
data of a register file is valid in the cycle after the read enable and holds
until the next read. A read and a write of one address in the same cycle
return the old data. The single-port SRAMs of the banks return read data in
the cycle after a read and hold it otherwise.

.. list-table:: Memory instances
   :header-rows: 1
   :widths: 20 20 12 48

   * - Instance
     - Macro
     - Words
     - Contents
   * - ``u_admit.u_qp_ram``
     - fakeregfile_128x64
     - 128
     - QP word, two QPs a word
   * - ``u_tag_rec_ram``
     - fakeregfile_128x64
     - 128
     - Tag record, two tags a word
   * - ``u_admit.u_tag_link_ram``
     - fakeregfile_128x64
     - 32 used
     - Next tag of the QP's list, eight tags a word
   * - ``u_cell_link_ram``
     - fakeregfile_128x64
     - 128
     - Next cell of the chain, eight cells a word
   * - ``u_tracker.u_arrival_ram``
     - fakeregfile_128x64
     - 128
     - Arrival record, two tags a word
   * - bank ``u_payload0`` to ``u_payload3``
     - fakeram_256x128
     - 256
     - Codeword bits 128p + 127 to 128p of payload macro p
   * - bank ``u_check``
     - fakeram_256x64
     - 256
     - Codeword bits 575 to 512
   * - bank ``u_free_ram``
     - fakeregfile_64x64
     - 64
     - Free cell indices, eight a word

The shipped fakeregfile models do not have the ports of the LEF, so the
project keeps its own behavioural models of the register files with the
ports of the LEF and the read behaviour given above.

Field layouts
~~~~~~~~~~~~~

A word that holds two entries keeps entry e in bits 32e + 31 to 32e, where e
is bit 0 of the QP or tag, and the word address is the QP or tag shifted right
by one. A word that holds eight entries keeps entry e in byte e, where e is
bits 2 to 0 of the tag or cell, and is written with a byte mask. A cell is
named by ten bits, ``{bank, index}``.

.. list-table:: QP word (``u_qp_ram``, one 32-bit half)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - occ
     - Cells of the QP's granted reads that delivery has not picked
   * - 13:11
     - code
     - Alpha code c, alpha = 2^c / 4, 2 after reset
   * - 21:14
     - head
     - Oldest linked tag, valid when busy
   * - 29:22
     - tail
     - Youngest linked tag, valid when busy
   * - 30
     - busy
     - The QP has at least one linked read
   * - 31
     - (unused)
     - Written 0

.. list-table:: Tag record (``u_tag_rec_ram``, one 32-bit half)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - qp
     - QP of the read
   * - 20:8
     - len
     - Byte length, 1 to 4096
   * - 30:21
     - head cell
     - ``{bank, index}`` of cell 0
   * - 31
     - (unused)
     - Written 0

The tag link byte of tag t holds the tag granted after t on the same QP. It
is meaningful only while t is linked and not the tail, so a reused tag keeps
a stale link that nothing reads. The cell link byte of cell ``{b, i}`` holds
the index of the next cell of the chain, which lies in bank (b + 1) mod 4.

.. list-table:: Arrival record (``u_arrival_ram``, one 32-bit half)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - arrived
     - Cells written so far by beats, or n after an abort fill
   * - 16:7
     - current
     - ``{bank, index}`` of the cell that the next beat is written to
   * - 23:17
     - cells
     - n, the number of cells of the read
   * - 31:24
     - (unused)
     - Written 0

Accesses per cycle
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Memory
     - Read
     - Write
   * - ``u_qp_ram``
     - QP pipeline stage 0 of every operation but PASS
     - QP pipeline stage 2 of an unlink, an ALPHA_WRITE or a grant, or one
       word a cycle during initialization
   * - ``u_tag_link_ram``
     - QP pipeline stage 0 of an unlink, address the unlinked tag
     - QP pipeline stage 2 of a grant to a busy QP, address the old tail
   * - ``u_tag_rec_ram``
     - Tracker, for a waiting beat of an open tag that has not started and
       for an abort, else delivery ahead of need (the tracker wins)
     - Admission at a grant
   * - ``u_cell_link_ram``
     - Delivery, in the issue of every cell but the last of a read
     - Tracker, one link per accepted beat or fill cell that is not the last
   * - ``u_arrival_ram``
     - Tracker, for the waiting beat or abort, one a cycle
     - Tracker, at each accepted beat and at the last cell of an abort
       fill
   * - bank SRAMs
     - One cell in a cycle with a read
     - One cell in a cycle without a read (a direct write or a drain)
   * - ``u_free_ram``
     - Free list, to refill its output register
     - Free list, one index per bank read, in one byte lane

Requests and configuration
--------------------------

``rob_config`` registers ``req_`` in a port register with one skid entry
behind it. ``req_ready`` is a register. It is low until ``init_done`` and
while both entries are full, or about to be. The request at the head is
decoded and handed to ``rob_admit`` as one operation.

.. list-table:: Operations to the QP pipeline
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Made from
   * - READ
     - A read with ``len`` of 1 to 4096
   * - ALPHA_WRITE
     - A configuration write of QP_ALPHA with a code of 0 to 4
   * - ALPHA_READ
     - A configuration read of QP_ALPHA
   * - PASS
     - Every other request, carrying its status (ACK or REJECT) and its
       read-back data

The reasons for REJECT are those of :doc:`interface`: a read with ``len``
of 0 or above 4096, kind 3, an unmapped address, a write to FREE_CELLS or
BANK_FREE, an alpha code of 5 to 7 and an injection bit above 71. A rejected
request changes nothing.

A configuration request that acts on another unit does so before its
operation is handed over, so its effect comes before its response.

* TAG_ABORT write: ``abort_valid`` is held until the tracker answers with
  ``abort_ready``, which it does once the tag is closed (or found not
  open). A beat transferred on ``rsp_`` after the ACK is therefore dropped.
* TAG_RELEASE write: ``rob_config`` first waits until every beat
  transferred on ``rsp_`` before the release has been accepted or dropped
  by the tracker, and then sends one pulse of ``release_valid`` to
  ``rob_order``. It counts the beats in flight from a registered pulse of
  ``rob_ingress`` for each beat transferred (``beat_taken``) and one of the
  tracker for each beat decided (``beat_decided``).
* INJECT write: one pulse of ``inject_valid`` to ``rob_ingress``.
* A configuration read of any register but QP_ALPHA waits one cycle, so that
  the registered tag status of the addressed tag is valid, and then takes
  its snapshot into the PASS operation.

The counters DROPPED, CORRECTED and UNCORRECTABLE are 16 bits and saturate.
A write that clears a counter wins over a count in the same cycle, and that
count is lost. OVERFLOW keeps a copy of the four sticky ``wr_overflow``
outputs. A bit of the copy is set on the rising edge of its bank's flag and
cleared by a write of 1. Since the bank flag stays set until the bank is
reset, a cleared bit does not set again before the next reset.
``CTRL.armed`` is written directly.

Admission
---------

Admission decides each read in one cycle of the QP pipeline (stage 2, see
`QP pipeline`_). The request ``len`` gives n = ceil(len / 64). The QP word
gives the occupancy ``occ`` and the alpha code ``c``. ``F`` is the free cell
count (11 bits, 1024 after reset) and ``F_b`` the free count of bank b
(9 bits, 256 after reset). ``s`` is the start bank, a 2-bit register that is
0 after reset. The read is granted when all of the following hold.

#. ``len`` is 1 to 4096 and ``CTRL.armed`` is 1.
#. The tag pool holds a free tag.
#. ``4 * (occ + held + n) <= F << c``.
#. ``n_b <= F_b`` for every bank b, where
   ``n_b = floor(n / 4) + (((b - s) mod 4) < (n mod 4) ? 1 : 0)`` is the
   number of the read's cells in bank b.
#. ``q_s - t_s >= 1``, where ``q_s`` is the number of indices in the start
   bank's free-index queue and ``t_s`` is 1 when the tracker takes an index
   from that queue in the same cycle.

When a condition fails, the read gets the first status of the order of
checks in :doc:`interface` that applies (REJECT, DEFER_DISARMED, DEFER_TAG,
DEFER_THRESHOLD, DEFER_BANK, DEFER_QUEUE). A deferred read changes no state.

The threshold of condition 3 is exact for every alpha. Multiplying both sides
by 4 keeps alpha = 2^c / 4 in integers. Because the left side is a multiple
of 4, the condition is the same as ``occ + held + n <= floor((F << c) / 4)``,
which is the form the logic uses. Condition 4 is needed because one
bank can run out while ``F`` is still large, and a beat would then wait for a
cell that only a later beat of the same bank can free. Condition 5 is needed
because ``F_b`` counts a freed cell from the cycle after its bank read is
issued, four cycles or more before its index reaches the top's queue (see
`Free list and free-index queues`_), and because the tracker and a grant can
take an index from one queue in the same cycle.

Held count
~~~~~~~~~~

The occupancy in the QP word falls by n at the unlink, a few cycles after
delivery picks the read and before its last beat is transferred on ``dlv_``.
``held`` counts the cells of the QP's unlinked reads that delivery has not
yet read out, so that a QP cannot hold more than its threshold while a large
read drains. Delivery keeps two held slots, one for the read being walked and one
for the read picked ahead of it. Each slot holds a QP and the number of cells
of that read not yet issued to a bank.

::

  held = sum over i in {0, 1} of held_cells[i] where held_valid[i] and held_qp[i] == qp

A slot's count becomes valid in the cycle after its read's unlink has written
the QP word, which is the first cycle in which a following operation sees the
lowered occupancy, so no cell is missed or counted twice at the unlink. The
walk of a read may start before its unlink has passed the pipeline. The
cells freed in that time are already back in ``F`` while ``occ`` still counts
them, which can only defer.

Free counts and the one-cycle loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``F``, ``F_b``, ``s`` and the grant form a loop of one cycle, so back-to-back
grants see each other's reservations. In every cycle::

  F   <= F   - (grant ? n   : 0) + (freed ? 1 : 0)
  F_b <= F_b - (grant ? n_b : 0) + (freed and freed bank == b ? 1 : 0)
  s   <= grant ? (s + n) mod 4 : s

where ``freed`` is set when delivery issues a bank read in that cycle
(``free_valid``, with its bank in ``free_bank``). A grant is therefore
decided on the counts at the start of its cycle, and a grant and a freed cell
in one cycle are both counted.

The QP word arrives from ``u_qp_ram`` and the forwarding logic late in the
cycle, so everything else is formed ahead of it. For each of the five codes
the unit forms the 15-bit signed limit ``floor((F << c) / 4) - (held + n)``
from registers (``F >> 2``, ``F >> 1``, ``F``, ``F << 1``, ``F << 2``), and
the late path is one compare of ``occ`` against each limit, followed by a
select on the code. A negative limit defers. The bank shares ``n_b`` and the
queue condition depend only on registers and are ready early.

Grant
~~~~~

A grant does all of the following in stage 2.

* It takes the lowest free tag from the tag pool. The pool output is
  registered and shows a grant only one cycle later, so the QP pipeline
  holds a read that reaches stage 2 in the cycle after a grant for one
  cycle. Two grants are therefore at least two cycles apart.
* It writes the QP word with ``occ + n``, tail set to the tag and busy set.
  When the QP was idle (busy 0), head is also set to the tag and the tag is
  head at once (``grant_head``).
* When the QP was busy, it writes the tag link of the old tail with the new
  tag.
* It writes the tag record (QP, ``len``, head cell).
* It takes the head cell from the start bank's queue. The cell's bank is s,
  and its index is the queue's head, or the entry after the head when the
  tracker takes the head in the same cycle.
* It updates ``F``, ``F_b`` and ``s`` as above and queues GRANT with the tag
  for ``gnt_``.

A configuration write of QP_ALPHA takes effect for the reads requested after
it. A granted read is never revoked, so a QP may stay above a lowered
threshold until it drains.

QP pipeline
-----------

The QP pipeline in ``rob_admit`` serializes the operations on the QP table.
After reset it first writes the 128 words of ``u_qp_ram`` in 128 cycles
(code 2, occupancy 0, busy 0 for both QPs of a word). ``init_done`` rises
after the last word, and ``req_ready`` stays low until then. From then on it
takes one operation per cycle: an unlink from delivery when one waits, and
otherwise a request operation from ``rob_config`` (READ, ALPHA_WRITE,
ALPHA_READ or PASS). A request operation is taken only when the response
queue has room for its response (see `Grant channel`_).

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Action
   * - 0
     - Take the operation. Read the QP word (every kind but PASS), and for an
       unlink the tag link word of the unlinked tag.
   * - 1
     - Read data arrives. The QP word and the tag link are replaced by the
       result of the operation two ahead when it wrote the same QP or link.
   * - 2
     - The QP word and tag link are replaced by the result of the operation
       one ahead when it wrote the same QP or link. Decide the grant or the
       unlink. Write the QP word, the tag link and the tag record, send the
       order events and push the response.

An operation reads the QP word in stage 0 and writes it in stage 2. The two
operations that follow it read before that write lands, so both the QP word
and the tag link are forwarded from the two operations ahead, the nearer one
taking precedence. The forwarded QP word is the whole 32-bit word written,
and the forwarded link is the byte written at the old tail. This is how an
unlink sees an append made to its QP in either of the two cycles before it.

A read that reaches stage 2 in the cycle after a grant waits there for one
cycle and holds the whole pipeline, because the tag pool shows that grant
only one cycle later. Nothing else stalls the pipeline.

An unlink of tag t on its QP does the following in stage 2.

* When the forwarded tail equals t, the QP becomes idle (busy 0). The idle
  decision is made from the tail and never from a stored link or valid bit,
  because a reused tag keeps the link of its previous read.
* Otherwise the forwarded link of t becomes head, and ``rob_order`` gets a
  head event for it.
* t loses head in ``rob_order`` in either case.
* ``occ`` falls by the read's n, and ``unlink_done`` pulses in the cycle of
  the write.

ALPHA_WRITE writes the code and returns ACK. ALPHA_READ returns ACK with the
code, busy and occupancy of the forwarded word, so it includes the grants
requested before it. PASS carries the status and data that ``rob_config``
formed and only keeps the responses in request order. The QP of an
ALPHA_WRITE or ALPHA_READ is the one in the register address, while
``gnt_qp`` returns the request's ``req_qp``.

The pipeline is model-checked cycle by cycle together with the memories
behind it and the per-tag flags (see `Protocol models`_).

Grant channel
~~~~~~~~~~~~~

Responses leave through a queue of four entries whose first entry is the
``gnt_`` output register. Each request operation reserves an entry when it
enters stage 0 and releases it when its response is transferred on ``gnt_``.
A request operation is taken only while fewer than four are reserved, so
``gnt_ready`` low loses no response. With ``gnt_ready`` high, four
entries cover the three cycles from stage 0 to the ``gnt_`` register, so the
queue does not hold back the pipeline. Unlinks produce no response and
need no entry.

Response path and tracker
-------------------------

Ingress
~~~~~~~

``rob_ingress`` registers ``rsp_`` in its port register, keeps a skid entry
and a beat register, and encodes the older of the waiting beats with eight
(72,64) encoders on its way into the beat register. ``rsp_ready`` is a
register. It is low only when the beat register, the skid entry and the port
register would all be full, so a beat flows every cycle while the tracker
takes one. The three registers are clock gated on their loads.

A write to INJECT arms the injection. The armed flip is captured with the next
beat transferred on ``rsp_`` and applied to that beat's codeword as it is
encoded. The injection then disarms, so exactly one beat takes it even when
the tracker later drops the beat.

Tracker
~~~~~~~

The tracker takes one beat or abort per cycle through three stages.

.. list-table:: Tracker stages
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Action
   * - Lookup
     - The beat waits in the ingress beat register. The arrival record of its
       tag is read. The tag record is read too, in the cycle the beat is
       taken, when the beat has offset 0 and its tag is open and not started.
   * - Fetch
     - The record data arrives and is kept while the beat waits.
   * - Check
     - The record is chosen, the beat is checked, the next cell is taken,
       and the write, the chain link, the record update and the flag events
       are issued.

The tag flags come from the registered ``tag_open`` and ``tag_started``
vectors of ``rob_order``. Those lag the tracker's own events by up to two
cycles, so the check stage also applies its own recent started, done and
abort events to them. The record for a beat is chosen as follows.

* A tag that has not started gets a fresh record: arrived 0, current the
  head cell of the tag record, cells n from its ``len``.
* A started tag takes the newer of the last two arrival records written,
  when one of them is of the same tag, and otherwise the record read from
  ``u_arrival_ram``. Those two writes may have landed after the read.

The flags and the matches against the two recent records are formed while
the beat is in the fetch stage, counting the decision that the check stage
makes in the same cycle, and are registered, so the check stage starts from
registers. It evaluates the offset, the remaining cells, the last cell and
the write hold for all four candidate records at once (the stored record, the
two recent ones and the fresh one) and selects the results at the end.

A beat is accepted when its tag is open, its offset equals 64 * arrived and
arrived is below the number of cells. The last condition is the same as an
offset below ``len``. A beat of a tag that has not started is accepted only
when its tag record was read at lookup, which requires the tag to have been
open then. Since a fresh record has arrived 0, the first beat must have
offset 0.

A beat that fails the checks is dropped and counted in DROPPED, and changes
nothing else. An accepted beat is written into the current cell. When it is
not the last cell, the tracker takes the head of the queue of bank
(current bank + 1) mod 4, writes the chain link from the current cell to that
index one cycle later, and makes it the current cell. The arrival record is
written back with arrived + 1. The first accepted beat marks the tag started,
and the last one marks it done and closed once its write has been issued.

The tracker holds the beat in the check stage, and with it
``beat_ready``, while its write would meet a read of the same bank with that
bank's staging full (see `Staging shadow`_), or while the next bank's
free-index queue is empty and the beat is not the last of its read. A waiting
abort also holds new beats, and an abort fill holds them until it ends.

Bank write issue
~~~~~~~~~~~~~~~~

The check stage loads the tracker's write issue register, which drives
``wr_valid``, ``wr_index`` and ``wr_data`` of the banks in the next cycle.
The data bus is shared by the four banks and one bank is written per cycle.
A write loaded in cycle w - 1 is at the bank port in cycle w and in the bank
port register in cycle w + 1. The shadows see the write in the cycle it is
loaded (``wr_issue``), which is the same cycle in which delivery loads its
read issue register.

Order flags
-----------

``rob_order`` keeps seven flags per tag in flip-flops (open, started, done,
head, picked, held, free) and an internal delivered flag. Reset leaves every
tag with free set and all other flags clear.

.. list-table:: Flag updates
   :header-rows: 1
   :widths: 26 74

   * - Event (from)
     - Effect on the tag
   * - Grant (admission)
     - open 1, head when ``grant_head`` or a head event for the tag in the
       same cycle, all others 0
   * - Head (unlink)
     - head 1 for the successor tag
   * - Unhead (unlink)
     - head 0 for the unlinked tag
   * - First beat accepted (tracker)
     - started 1
   * - Last cell written (tracker)
     - done 1, open 0
   * - Abort of an open tag (tracker)
     - open 0, held 1. done follows when the fill ends
   * - Pick (delivery)
     - picked 1, in the cycle of the pick
   * - Retire (egress, last beat transferred on ``dlv_``)
     - When held and not released in the same cycle, delivered 1.
       Otherwise free 1 and all other flags 0
   * - Release (configuration)
     - When held, held 0, and when also delivered, free 1 and all other
       flags 0. No effect on a tag that is not held

A grant overrides any other event of the same tag in that cycle. None is
expected, because the tag was free.

A tag is ready when it is head and done and not picked. The ready set is a
256-bit vector. ``rob_order`` offers one ready tag to delivery from a
register and, while it is offered, searches the ready set for the next
offer, starting after the offered tag and wrapping around, with the offered
tag masked out. Picked is set in the cycle in which delivery takes the offer,
so a read cannot be picked twice while its unlink passes the pipeline. The
order between QPs is free. Within a QP, reads are delivered in grant order
because only the head can be ready, and within a read in offset order.

The tag pool is the set of free tags. Its output is the lowest free tag and a
valid bit, both registered, so it shows a change of the free flags one cycle
later. After reset it offers tag 0.

The tag status read through TAG_ABORT and TAG_RELEASE is the seven flags of
the tag named by the register address, registered one cycle after the
address is presented. ``rob_config`` waits that cycle before it takes the
snapshot.

Delivery
--------

``rob_deliver`` has two read slots, used in pick order. A read is picked into
a free slot, its unlink is sent, and its cells are walked. The walk finishes
one read before it starts the next, which keeps issue order within a QP,
while the second slot prepares the next read.

#. A pick is taken when the next slot in pick order is free. The tag record
   is read in the pick cycle. The tracker leaves the shared read port to
   delivery in that cycle and holds an abort or a beat of offset 0, so
   records arrive in pick order whatever arrives on ``rsp_``.
#. The record gives the QP, ``len`` and the head cell. The slot then holds
   n and the byte count of the last beat (``len`` mod 64, or 64).
#. The unlink (tag, QP, n) goes to the QP pipeline as soon as the record is
   in, in pick order. It makes a done successor ready while this read is
   still delivered.
#. The walk issues cell 0 at the head cell and then one cell per cycle. In
   the cycle of each issue it reads the cell link of that cell, which gives
   the index of the next cell, in bank (b + 1) mod 4. The issue decision
   uses registers only, so ``read_bank`` is early enough for the tracker's
   write hold.
#. The issue register drives ``rd_valid`` and ``rd_index`` of one bank in
   cycle 0, together with the beat's tag, QP, offset, last flag and byte
   count to ``rob_egress``. ``free_valid`` and ``free_bank`` are the issue
   register's, so admission counts the freed cell from cycle 1.
#. A slot is freed once its last cell has been issued and its unlink has
   been taken by the QP pipeline, without waiting for the unlink to finish,
   so that short reads follow each other closely.

Delivery holds one credit for each egress buffer entry. It starts with
``EGRESS_DEPTH`` credits, spends one per issued cell, and gets one back in
the cycle after a beat is transferred on ``dlv_``. It issues only with a
credit, so ``dlv_ready`` low loses no data and needs no stall signal across
the die. With ``dlv_ready`` high a credit comes back nine cycles after it was
spent, so ten credits sustain one beat per cycle (see `Read latency`_).

The two held slots of `Held count`_ are the two read slots. The count of a
slot is loaded with n when its record arrives, falls by one with each issued
cell in the cycle in which admission counts that cell as free, and is valid
from the cycle after the read's ``unlink_done``. Unlinks finish in the order
in which they were sent, and each read carries a 3-bit pick sequence number
that ``unlink_done`` is matched against. A completion whose read has already
left its slot is ignored. All cells of that read have been issued by then,
and the occupancy covers them until the unlink writes the QP word.

The reads of one QP leave at most one every six cycles, because each read
becomes ready only after its predecessor's unlink has passed the pipeline.
The unlink is sent two cycles after the pick, when the tag record has given
the QP and n, it makes the successor head in stage 2, and ``rob_order``
offers the successor two cycles later, from its head flag and its registered
offer (``rate_one_qp_64b_read_cycles`` in ``test=rate``). The data path is
therefore full only when the QPs with ready reads bring at least six cells in
six cycles. One QP with reads of six cells or more fills it, and so do three
QPs with reads of two cells.

Egress
~~~~~~

``rob_egress`` delays the beat information of each issue by three cycles to
meet the bank read data, selects the bank in its crossbar register
(cycle 4), checks and corrects the eight words and registers the beat with
its error and corrected flags (cycle 5), and loads it into the egress buffer
(cycle 6). The buffer is the ``dlv_`` output register followed by a FIFO of
``EGRESS_DEPTH`` - 1 = 9 entries. A beat goes straight into the output
register when the FIFO is empty and the register is free or being
transferred, so an idle channel adds no cycle.

The FIFO entries and the output register are clock gated, and ``dlv_ready``
reaches none of the gate enables. A clock gate is clocked ahead of its
flip-flops, so a gate enable behind the 450 ps input budget of ``dlv_ready``
missed setup by 99.9 ps (run ``top_cts_1``). A checked beat is therefore
written into the FIFO entry at the write pointer whenever it may have to
wait, also when it then goes straight to the output register. The output
register's gate opens whenever a beat waits, and ``dlv_ready`` only selects
whether the register loads.

In the cycle after a beat is transferred on ``dlv_``, ``rob_egress`` returns
an egress credit, pulses CORRECTED or UNCORRECTABLE as the beat requires, and
retires the tag when the beat was the last of its read. Assertions check the
9-cycle latency, that the bank read data arrives exactly when the delayed
beat information expects it, and that the buffer does not overflow.

Abort and release
-----------------

A configuration write to TAG_ABORT reaches the tracker as an abort request.
The tracker stops taking beats, lets the abort enter its fetch stage as soon
as that stage is empty, and reads the tag record and the arrival record for
it as for a first beat. In the check stage the abort finds the tag's
record by the same rules as a beat.

* When the tag is open and has cells missing, the tag is closed and marked
  held in the same cycle, and the tracker then writes the poison codeword
  into each missing cell, one per cycle, starting at the current cell. It
  takes the cells and writes the chain links like beats, and waits on full
  staging and empty queues like beats. When no beat has arrived, the fill
  starts at the head cell of the tag record. After the last cell the arrival
  record is written with arrived = n, and the tag is done.
* Otherwise (the tag is free, done or delivered) the abort does nothing.

``abort_ready`` pulses in the cycle after the abort reaches the check stage,
together with the close event to ``rob_order``. The tracker applies that close
to later beats itself, and ``rob_config`` queues the ACK only after the pulse.
Every beat transferred on ``rsp_`` after the ACK is therefore dropped, and a
beat accepted before the abort is delivered with its data. The read is
delivered like any other, with ``dlv_error`` set on every poisoned beat.

The design relies on the rule of :doc:`interface` that the transport engine
sends TAG_ABORT only for a read whose last beat it has not sent, and sends no
beat of that tag after the abort. Otherwise the read can complete, leave on
``dlv_`` and its tag be granted to a read requested ahead of the abort, which
the abort then poisons. Under this rule every abort finds its tag open, and
every release finds its tag held.

A held tag returns to the pool only after both its last beat has been
transferred on ``dlv_`` and a TAG_RELEASE write has cleared held, in either
order or in the same cycle. The transport engine sends the release once it
forwards no more beats of the aborted read, so a late beat cannot be taken
as data of the tag's next read. A release of a tag that is not held has no
effect, so a release before the abort leaves the tag held.

A release also waits for the beats that are still in the ingress buffers and
the tracker stages (see `Requests and configuration`_). A late beat of the
aborted read can wait in the skid entry while the abort fill is written. If
the release and the next grant of the tag overtook it, the beat would be
taken as the first beat of the new read with no error.

Bank partition
--------------

A bank stores 256 cells of 576 bits. Its ports are given in :doc:`interface`.
All inputs are taken into the port register, and all outputs come from
flip-flops. A read presented in cycle t returns its codeword on ``rd_data``
in cycle t + 3.

Cell store
~~~~~~~~~~

``rob_cell_store`` holds the four payload macros and the check-bit macro at
one shared address. Payload macro p holds codeword bits 128p + 127 to 128p and
the check-bit macro holds bits 575 to 512. A read or a write always enables
all five macros together.

Write staging
~~~~~~~~~~~~~

The SRAMs have one port, and a read always has them first. In each cycle the
port register decides by the rule of :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - In the port register
     - Action
   * - Read and write
     - Read from the SRAMs. The write goes into a free staging entry, or is
       lost and ``wr_overflow`` set when all ``STAGE_DEPTH`` entries are in
       use.
   * - Read only
     - Read from the SRAMs.
   * - Write only
     - Write to the SRAMs.
   * - Neither
     - One staging entry drains. A live entry writes the SRAMs, a dead one
       only frees its slot.

Each staging entry holds an occupied bit, a live bit, an index and a
codeword, and its index and codeword are clock gated on its load. A write
goes into the lowest free entry, and the lowest occupied entry drains. A
read whose index matches a live entry returns that entry's codeword in place
of the SRAM data and marks the entry dead. A dead entry neither writes the
SRAMs nor forwards, and it keeps its slot until it drains. Removing it
at the read instead would make the top's copy of the occupancy wrong. Since
a cell is written once between two reads, no two live entries hold one index
and entries may drain in any order. Two assertions in ``rob_bank`` check
that a read and a write never meet on one index in one cycle and that a read
never hits two entries.

The read is applied to the SRAMs from the port register (cycle 1). In cycle 2
the output register is loaded with the staged codeword when the read hit an
entry in cycle 1, and with the SRAM read data otherwise. The entry that was
hit still holds its codeword in cycle 2, because a slot cannot drain and be
loaded again before the end of that cycle. The output register is clock
gated, and the enable of its gate comes from a separate flip-flop that has
no reset, so that no reset path reaches the latch of the gate.

Staging shadow
~~~~~~~~~~~~~~

The top issues all reads and writes that a bank sees, at a fixed latency, so
``rob_bank_shadow`` keeps an exact copy of each bank's staging occupancy
without a credit across the boundary. It applies the rule above to the read and
write that are being loaded into the issue registers in each cycle: a read
together with a write adds one, a cycle with neither removes one, and any other
cycle leaves the count. Its ``full`` output is registered and shows whether the
occupancy after that cycle's issue equals ``STAGE_DEPTH``. The shadow runs two
cycles ahead of the bank's own count, which changes when the same read and
write reach the bank port register. The tracker holds a write to bank b when
``full`` of bank b is set and delivery loads a read of bank b in the same
cycle. A bank can therefore take a write in every cycle, and a write waits only
in a cycle in which it meets a read with the bank's staging full.
``wr_overflow`` does not set in correct operation, and the OVERFLOW register
reports it as an error of the block.

Free list and free-index queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rob_free_list`` sends the free indices of its bank to the top on
``fl_valid`` and ``fl_index``, at most one per cycle and only while it holds a
credit. After reset it sends the indices 0 to 255 from a fresh-cell counter.
After that it sends the index of each bank read, in read order, from a FIFO
kept in ``u_free_ram``. The FIFO has 512 entries, eight to a word. Each read
in the port register writes one entry with its byte lane, and a send reads
one entry. The FIFO holds at most 256 indices, one for each cell,
which an assertion checks. An entry is read at the earliest one cycle after
its write, because a read of a word in the cycle of its write returns the old
data, and the pointers count only entries written at earlier edges.

A send takes two cycles: the register file read, and the ``fl_index`` output
register. A cell read at the bank port in cycle 0 is pushed in cycle 1 and
can leave on ``fl_valid`` in cycle 4 at the earliest, so it is in the top's
queue from cycle 5. ``F_b`` counts it from cycle 1, which is why a grant
needs condition 5 of `Admission`_.

At the top, ``rob_fl_queue`` keeps up to ``FLQ_DEPTH`` (8) indices of its bank
in flip-flops and shows its count, its head and the entry after the head.
The free list starts with 8 credits, and the queue returns one credit on
``fl_credit`` for each index taken out, at most one per cycle, keeping a count
of the credits it still owes. Two indices can be taken in one cycle. The
tracker then takes the head and a grant the entry after it. A pop from an
empty queue is ignored, and the users do not ask for one, because the tracker
waits on an empty queue and a grant requires condition 5 of `Admission`_.

Read latency
------------

A cell read issued by delivery in cycle 0 reaches ``dlv_`` in cycle 6. Every
bank has the same latency. The 9-cycle limit would allow three added
repeater stages on the long bank paths, and the credit loop below allows one
without a change.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Delivery issue register drives ``rd_valid`` and ``rd_index`` at the
       bank port, and the beat information goes to ``rob_egress``
   * - 1
     - Bank port register, SRAM address applied or staging hit found
   * - 2
     - SRAM read data or staged codeword
   * - 3
     - Bank output register, ``rd_data`` and ``rd_data_valid`` at the bank
       port
   * - 4
     - Read crossbar register in ``rob_egress``
   * - 5
     - SEC-DED check and correct register
   * - 6
     - Egress buffer and ``dlv_`` output register, ``dlv_valid`` high

An assertion in ``rob_egress`` checks that a beat issued in cycle 0, with an
empty buffer and ``dlv_ready`` high, has ``dlv_valid`` by cycle 9.

A credit of the egress buffer is spent in the cycle before cycle 0 and can be
spent again in cycle 8, so one credit serves one beat in nine cycles, and the
``EGRESS_DEPTH`` of 10 keeps one beat per cycle with one cycle to spare.
Each repeater stage added to the read path lengthens that loop by one cycle,
so a second added stage needs ``EGRESS_DEPTH`` of 11.

SEC-DED code
------------

Each 64-bit word of a beat is protected by a (72,64) Hsiao code with eight
check bits. Each data bit has an odd-weight column of eight bits: the 56
columns of weight 3 and eight of weight 5. The columns of the check bits are
the unit vectors. Check bit j is the XOR of the data bits whose column has bit
j set.

.. list-table:: Columns of the data bits in hexadecimal, data bit = row + column heading, column bit j = check bit j
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - Data bits
     - +7
     - +6
     - +5
     - +4
     - +3
     - +2
     - +1
     - +0
   * - 56
     - 57
     - 4f
     - 3e
     - 3d
     - 3b
     - 37
     - 2f
     - 1f
   * - 48
     - e0
     - d0
     - c8
     - c4
     - c2
     - c1
     - b0
     - a8
   * - 40
     - a4
     - a2
     - a1
     - 98
     - 94
     - 92
     - 91
     - 8c
   * - 32
     - 8a
     - 89
     - 86
     - 85
     - 83
     - 70
     - 68
     - 64
   * - 24
     - 62
     - 61
     - 58
     - 54
     - 52
     - 51
     - 4c
     - 4a
   * - 16
     - 49
     - 46
     - 45
     - 43
     - 38
     - 34
     - 32
     - 31
   * - 8
     - 2c
     - 2a
     - 29
     - 26
     - 25
     - 23
     - 1c
     - 1a
   * - 0
     - 19
     - 16
     - 15
     - 13
     - 0e
     - 0d
     - 0b
     - 07

For example, data bit 63 has column 0x57 and data bit 0 has column 0x07. The
same code is held row by row in ``rob_pkg`` (``HSIAO_ROW``), and the two forms
agree.

Codeword layout
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Codeword bits
     - Contents
   * - 64w + 63 to 64w
     - Data word w (w = 0 to 7), ``rsp_data`` bits 64w + 63 to 64w
   * - 512 + 8w + 7 to 512 + 8w
     - Check byte of word w

Bit b of word w used by INJECT is data bit 64w + b of the codeword for b below
64 and check bit 512 + 8w + (b - 64) for b of 64 to 71.

Decoding
~~~~~~~~

The decoder forms the syndrome of each word, the received check byte XOR the
check byte computed from the received data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Result
   * - 0
     - No error
   * - Equal to the column of data bit i
     - Data bit i is flipped back, corrected
   * - A unit vector
     - Check bit error, the data is right, corrected
   * - Any other value
     - Uncorrectable, the data is passed as stored

A beat is delivered with ``dlv_error`` set when any of its words is
uncorrectable. It counts in CORRECTED when at least one word was corrected
and none is uncorrectable, and in UNCORRECTABLE when ``dlv_error`` is set.

Poison
~~~~~~

The poison codeword has all 512 data bits 0 and every check byte 0x03, which
is the check byte of a zero word (0x00) with bits 1 and 0 inverted. Its
syndrome is 0x03 in every word. That has weight 2, which is neither a column
nor a unit vector, so every word is uncorrectable and the beat leaves with
``dlv_error`` set and all-zero data. A single bit error in storage changes
the syndrome of one word only, so a poisoned beat keeps ``dlv_error`` set.

Reset
-----

``rst_n`` is asynchronous to ``clk``. ``rob_reset_sync`` samples it in two
flip-flops, holds its output low for eight more cycles after the sampled
release, and registers the result. Five registers in ``rob_top`` then drive
``core_rst_n`` to the top units and ``bank_rst_n[b]`` to each bank, in the
same cycle. They carry a keep attribute, so that synthesis does not merge
them into one. ASAP7 scan flip-flops have no asynchronous reset, so all
resets in the design are synchronous. Inside the units the reset only clears
registers. It reaches no clock gate enable and no decision.

.. list-table:: Reset timing, in rising edges of ``clk``
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edges
   * - ``rst_n`` sampled low to ``core_rst_n`` low
     - 3
   * - ``rst_n`` sampled high to ``core_rst_n`` high
     - 11
   * - Shortest time in reset, for a pulse sampled low at one edge
     - 9 cycles
   * - End of reset to ``rsp_ready`` high
     - 1
   * - End of reset to ``req_ready`` high (QP table initialization)
     - 129

A low pulse of ``rst_n`` is seen when a rising edge of ``clk`` samples it. The
stretch covers the bank output register and every value in flight between
the banks and the top, so nothing issued before a reset reaches the top after
it. The banks are reset with the top and never alone, so the block has one
reset domain.

While ``core_rst_n`` is low, ``req_ready``, ``rsp_ready``, ``gnt_valid`` and
``dlv_valid`` are low, so no port takes a transfer while the logic behind it
is in reset. Each of the four is the AND of its channel's register and
``core_rst_n``, because a synchronous reset clears the register only at the
end of the first cycle of reset.

.. list-table:: Handshake outputs
   :header-rows: 1
   :widths: 20 25 55

   * - Output
     - Unit
     - Formed as
   * - ``req_ready``
     - ``rob_config``
     - ``accepting`` AND ``core_rst_n``
   * - ``gnt_valid``
     - ``rob_admit``
     - ``slot_valid[0]`` AND ``core_rst_n``
   * - ``rsp_ready``
     - ``rob_ingress``
     - ``ready_reg`` AND ``core_rst_n``
   * - ``dlv_valid``
     - ``rob_egress``
     - ``out_valid`` AND ``core_rst_n``

The units decide from the registers, never from the gated outputs. In the
first cycle of reset a register may still be high, and a transfer decided
inside is cleared by the same edge. ``rob_ingress`` keeps ``port_open``, the
copy of ``ready_reg`` that enables its port register clock, apart from
``ready_reg`` in synthesis with a keep attribute.

The reset forgets every outstanding read, tag, cell and beat.

.. list-table:: State after reset
   :header-rows: 1
   :widths: 40 60

   * - State
     - Value
   * - Tag flags
     - Free only (tag status 0x40)
   * - QP words
     - Code 2, occupancy 0, busy 0, written by the 128-cycle initialization
   * - ``F``, ``F_b``, ``s``
     - 1024, 256, 0
   * - Free lists
     - Fresh-cell counter at 0, FIFO empty, 8 credits
   * - Free-index queues, staging and shadows
     - Empty
   * - Counters, OVERFLOW, ``wr_overflow``
     - 0
   * - INJECT
     - Disarmed
   * - ``CTRL.armed``
     - 0

The SRAM and register file contents are not cleared, and no value from them
is used before it is written. The QP words are initialized, a tag record is
written at the grant, and an arrival record at the first beat, before which
the tracker uses a fresh record. The tag link of a tag is used only when a
later grant on its QP has written it, a cell link is written before its cell
is delivered, and a bank cell before it is read. The free-list FIFO reads
only entries that it has written.

``CTRL.armed`` is 0 after reset and reads get DEFER_DISARMED until the
transport engine writes it to 1. The transport engine does so once it
forwards no beat of a read granted before the reset, because such a beat would
otherwise be taken as data of a read granted afterwards with the same tag.
Until then no tag is open, and beats are dropped and counted.

Clocking and modes
------------------

The block has one clock, ``clk``, and one SDC clock of that name.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Period
     - 1.000 ns in mode ``func``, 10.000 ns in mode ``shift``
   * - Modes
     - ``scan_en`` is 0 in ``func`` and 1 in ``shift`` by case analysis
   * - Uncertainty
     - 30 ps setup, 10 ps hold, both modes
   * - Corners
     - Setup at SS 0.63 V 100 C. Hold at SS and at FF 0.77 V 0 C
   * - Skew through the hierarchy
     - At most 100 ps

.. list-table:: Port delays in mode ``func``
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Input delay
     - Output delay
   * - ``req_``, ``gnt_``
     - 400 ps
     - 400 ps
   * - ``rsp_``
     - 500 ps
     - 500 ps
   * - ``dlv_``
     - 450 ps
     - 450 ps

Timing uses 5% on-chip variation. The fakeregfile macros have a typical
view only, so their cell delays are derated by 10% instead, and timing
figures of paths through them are estimates.

Every input is driven by a BUFx4 cell, because the transport engine, host DMA
and the banks' neighbours drive these ports from their own registers through
a buffer of medium strength. Every output carries 4 fF, about a register pin
and 50 um of wire to the neighbouring block. The scan ports carry test data
only in shift, where the tester takes half of the 10 ns period; in ``func``
they keep a nominal 30% of the period. The bank model in the top is written
from one corner of the placed bank and is derated by 10% like the memories.
``rst_n`` is asynchronous and is bounded by a maximum delay into the first
flip-flop of ``rob_reset_sync`` instead of a port delay.

The delays count from the mean clock arrival at the port registers. Each top
and bank port is registered at its first or last flip-flop, except the
receivers' ready inputs ``gnt_ready`` and ``dlv_ready``, which must reach the
output register of their channel in the same cycle. Neither reaches a clock
gate enable. The bank port budgets start at 60% of the period outside the
bank and are refined from the placed top until one bank abstract meets them
at all four instances. ``make port-budgets`` measures the time outside each
bank pin at every instance from the rising clock edge at the bank's clock pin
plus the insertion delay of its model.

.. list-table:: Bank port budgets in mode ``func``, time outside the bank from the mean clock arrival at its port registers
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Direction
     - Maximum
     - Minimum
   * - ``wr_valid``, ``wr_index``, ``wr_data``
     - input
     - 600 ps
     - 0 ps
   * - ``rd_valid``, ``rd_index``
     - input
     - 600 ps
     - 0 ps
   * - ``fl_credit``
     - input
     - 600 ps
     - 0 ps
   * - ``rst_n``
     - input
     - 600 ps
     - 0 ps
   * - ``scan_en``, ``scan_in``
     - input
     - 600 ps
     - 0 ps
   * - ``wr_overflow``, ``rd_data``, ``rd_data_valid``, ``fl_valid``, ``fl_index``
     - output
     - 600 ps
     - 0 ps
   * - ``scan_out``
     - output
     - 600 ps
     - 0 ps

An input's maximum is the latest arrival of its data after the reference and
its minimum the earliest. An output's maximum is the time that the top needs
after the bank's data, and its minimum the hold that the top needs. In mode
``shift`` the same shares apply to the 10 ns period. These are the budgets of
the signed-off bank (run ``bank_route_4``) and of ``constraints/rob_bank_func.sdc``.
The routed top of run ``top_route_6`` misses them by 0.095 ns of setup at the
broadcast write data and by 0.056 ns of hold at outputs whose top register is
clocked after the bank's port registers (record ``top_port_budgets_1``); they
are refined once a top with buffers at the bank pins and the clock plan's
port registers is placed.

Clock plan
~~~~~~~~~~

The top's tree is built by ``flow/scripts/top_back_cts.tcl`` and balanced on
global routes by ``flow/scripts/top_back_grt.tcl`` and
``flow/scripts/top_back_grt_finish.tcl``, in the parts below. The
banks build their own trees. The mean clock latency of a bank's flip-flops
behind its clock pin is 229.5 ps at SS (run ``top_route_6``, ``make skew``),
and the model's latest path is 248.4 ps.

.. list-table:: Clock tree of the top
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Plan
   * - Root
     - The ``clk`` pin on the notch's south edge at the inner corner (M7),
       the point of the inner edges nearest the hub.
   * - Trunk
     - The tree builder's upper levels from the root to the hub and the top
       region. Clock nets are routed on M5 to M7 and estimated as M5 wires.
   * - Bank branches
     - A BUFx24 beside the clock port for each bank, so that no bank wire
       loads the trunk or another bank, and a BUFx24 beside each bank clock
       pin. Each bank pin is aimed at the mean arrival of the top's
       flip-flops less the bank's mean latency, so that the bank's
       flip-flops and the top's are clocked together on average. Aimed by
       the model's latest path, the routed banks' flip-flops came 27 ps
       ahead of the top's (run ``top_route_6``). Where the bank wires
       make that aim too early, the rest of the tree is delayed at its root.
   * - Register files
     - A buffer beside each clock pin, from the tree net whose arrival and
       place suit it, 45 ps ahead of the flip-flops, since the files need
       about 50 ps of hold on their inputs.
   * - Leaves
     - At most 12 flip-flops within 20 um for each leaf buffer, so that a
       leaf's slew stays within the 60 ps limit at TT. The tree builder
       places its buffers where the tree wants them, and the legalizer moves
       them to the nearest free site. Left to keep its buffers off macros
       and blockages by itself, the builder put 99 leaf buffers more than
       15 um from their flip-flops, most of them on one line below the
       west bank's south edge, up to 134 um away, with 99 clock pins over
       60 ps at SS (record ``top_cts_5``).
   * - Balance
     - On global routes, delay cells first on the gated branches and then on
       the leaves, until 90% of the flip-flops lie within 30 ps at SS, and
       two more leaf rounds after the stage's last full global route, whose
       routes the detailed route follows. The flip-flops of a net that also
       drives buffers of the tree get a delay cell of their own. The port
       registers share the leaves of the other flip-flops, so they lie at
       the mean arrival within that spread.
   * - Port registers
     - After the ECO, on its extraction: each port register more than 40 ps
       behind the port registers' mean has its leaf buffer and the clock cell
       above it swapped to the SL flavour, and each one more than 40 ps
       ahead of it has the same cells swapped to the next slower flavour.
       A swap keeps outline, pins and routes, and every port register stays
       within the 50 ps port skew limit. Extraction put the ``dlv_data`` registers at the far end of a
       long leaf net of the egress output clock about 46 ps later than the
       global routes, where the balance could not see them (record
       ``top_clock_trial_3``).

The input minimum delays count from the mean arrival at the port registers,
so every port register that is clocked late also costs hold cells on its
input.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (ASAP7 SDFH). The flip-flops are swapped
and the chains stitched by the project's own OpenDB script, because the
flow's scan replacement does not work with this kit. The top has eight
chains of its own and each bank two, all brought out on the top ports as
given in :doc:`interface`. The scan ports stand in the RTL at both levels with
their outputs tied to 0 until the chains are stitched. Shift runs at 100 MHz.

Wide registers with an enable are clocked through ``rob_clock_gate``, an
ASAP7 integrated clock gate whose test enable is ``scan_en``, so the gated
flip-flops shift in mode ``shift``.

.. list-table:: Clock-gated registers
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Registers
   * - ``rob_ingress``
     - Port register, skid entry, beat register
   * - ``rob_tracker``
     - Beat codeword in the fetch and check stages, write data register
   * - ``rob_bank``
     - Write staging entries, output register
   * - ``rob_egress``
     - Egress FIFO entries, ``dlv_`` output register

Power
-----

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add: 2.6% in the top grid and 0.4% inside a bank. At the
typical supply of 0.70 V these are 18.2 mV and 2.8 mV. The bank's share is
set from its measured drop of 0.361% on VDD (run ``bank_route_4``) with a
small margin, and the top takes the rest.

Banks route signals on M1 to M5 and keep their grid at M5 or below: M1 and M2
rails and M5 straps over the M4 supply stripes of the macros. The M5 straps
are 0.12 um wide, in pairs every 2.16 um, so that the free-list macro (8.36 um
wide) meets several of them; at 5.4 um it dropped 0.90% of the supply (run
``bank_route_1``). Their supply pins are the M5 straps. The top routes signals up to M7 and carries its mesh
on M8 and M9, fed from bumps on a regular pitch over the L that the IR
analysis takes as its sources, with stacked vias down to the M5 straps of each
bank. The top's own rows have M1 and M2 rails and M5 straps in pairs every
2.16 um, as in the bank, and the mesh has straps of 2.0 um every 10 um on M8
and M9 (M5 pairs every 5.4 um with 1.6 um mesh straps every 20 um dropped 9.0%
on the routed top in run ``top_route_2``; the trial of grids, run
``top_ir_trial_1``, chose this one). Each M5-to-M8 via stack has one column of
at most six cuts at 0.1 um pitch, so that its V5, V6 and V7 cuts keep their
45 nm spacing and its M6 pads stay under 640 nm and off the even multiples of
the 32 nm minimum width that the design rules bar. The M8 straps are set
so that a VDD strap runs whole under the notch's bottom edge: one that
crossed the edge stopped at the notch, and the rows between the register
files and the notch, 9.5 um from the next VDD strap, dropped 2.90% (run
``top_route_4``). The M5 straps also stop 1.0 um short of the notch's two
port edges, over the ports' span and around the inner corner. The top's
rows keep one row off the top and bottom edges of every macro and three
sites off its sides, so that no M1 or M2 rail reaches into a macro.
Where a bank or register file has pins along an edge, the top's M5 straps
end 0.4 um short of that edge over the pins' span, without via stacks on the
cut part, so that every pin on its M5 or M4 track can be reached from the
channel (run ``top_grt_3``: strap ends and via stacks on those tracks left
about a hundred routing errors). The two rows in front of a pin edge that
faces up or down then have no strap along the span, so no cell is placed
there. Around the notch's inner corner, from 14 um west to 20 um east and
from 20 um south to 45 um north of it, every second row is kept free of
cells: the column between the banks and the notch carries the nets from
the hub to the upper banks and to the notch's west port edge, and a
placement that filled it at the target density overflowed 882 times in its
first global route, 172 with the rows thinned (run ``top_place_4``).

.. list-table:: Macro power used in the IR analysis
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Macro
     - Power
     - Per bank
     - Top
     - Block
   * - fakeram_256x128
     - 2.0 mW
     - 4
     - 0
     - 32.0 mW
   * - fakeram_256x64
     - 1.2 mW
     - 1
     - 0
     - 4.8 mW
   * - fakeregfile_64x64
     - 1.0 mW
     - 1
     - 0
     - 4.0 mW
   * - fakeregfile_128x64
     - 1.0 mW
     - 0
     - 5
     - 5.0 mW

A bank carries 10.2 mW of macro power and the top 5.0 mW, 45.8 mW for the
block. The standard-cell power comes from the activity of the sustained
workload run.

Floorplan
---------

The outline is an L. Its bounding box is ``W x H``, and the transport engine
takes the northeast quarter of the box. The four banks stand in a pinwheel
around one hub: three banks in the west arm and one in the south arm, with
the top's own logic in the rest of the south arm. Each size below is derived
by the floorplan scripts from the netlist and the macro views, in the way
given here.

Size
~~~~

The block has about 104,000 cells: about 10,000 in each bank and about
64,000 of the top's own, as the first synthesis at ``STAGE_DEPTH`` 3 gives
them (9,989 in the bank, run ``bank_route_4``, and 69,029 in the top, run
``top_place_3``, of which about 64,000 remain once the buffers of synthesis
are removed). The cell limit of each level is twice its planned size, 20,000
for ``rob_bank`` and 128,000 for ``rob_top``, because synthesis settings
alone move the count by half.

Most of the logic is in the top, for three reasons:

- The code is encoded and checked once, in the top. Ingress encodes each
  beat into its 576-bit codeword ahead of the bank write issue, and egress
  checks each cell after the read crossbar, so a bank stores and returns
  codewords and holds no encoder or decoder.
- The egress buffer (10 entries of 576 bits), the seven flags of each of the
  256 tags in ``rob_order``, and the 576-bit pipeline registers of ingress,
  the tracker and the read crossbar are flip-flops of the top, about 13,800
  in all.
- A bank holds its six macros and only the logic beside them: write
  staging, the staging shadow, the free list and the free-index queue.

The egress path (``rob_egress``, about 21,500 generic cells) and the tag
flags (``rob_order``, about 20,400) are the two largest units (run
``top_synth_1``).

Bank size
~~~~~~~~~

Inside a bank the six macros are never turned by 90 degrees, because their
signal pins and M4 supply stripes work only unturned. Each macro has all its
signal pins on its west edge, which is its long edge. The views block M1 to
M4 over the whole macro, and M5 runs only vertically, so no signal can cross
a macro horizontally. Every net leaves a macro through the channel that its
pin edge faces, and every horizontal run must take place outside the macros.

The macros therefore stand in one row of five columns along the south edge,
and all of the logic sits in a band of rows above the row, which carries the
buses east to the pin corner. The check-bit macro and the free-list macro
share the west column, and the two payload pairs stand under the pin corner,
because they carry most of the traffic.

.. list-table:: Bank macro columns, west to east
   :header-rows: 1
   :widths: 10 36 14 40

   * - Column
     - Macros, south to north
     - Orientation
     - Place
   * - 1
     - ``u_check``, ``u_free_ram``
     - MY
     - West edge of the core, pins east, both aligned on the east edge
   * - 2
     - ``u_payload0``
     - R0
     - 16 um east of column 1, pins west
   * - 3
     - ``u_payload1``
     - MY
     - Against the back of column 2, pins east
   * - 4
     - ``u_payload2``
     - R0
     - 16 um east of column 3, pins west
   * - 5
     - ``u_payload3``
     - MY
     - Against the back of column 4, pins east, 10 um from the east edge

Each 16 um channel carries the pins of up to three macros, about 540 nets,
north to the band on M3 and M5. The 10 um channel at the east edge carries
the pins of ``u_payload3`` alone. Soft placement blockages keep logic out of
the channels, while buffers from repair may still be placed there. The
macros have a halo of 2 um and the core a margin of 1.08 um on every side.

.. list-table:: Bank size at 54% start utilization
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - fakeram_256x128, 4 x 16.72 x 84 um
     - 5,617.9 um²
   * - fakeram_256x64, 16.72 x 42 um
     - 702.2 um²
   * - fakeregfile_64x64, 8.36 x 28 um
     - 234.1 um²
   * - Macros
     - 6,554.2 um²
   * - Standard cells of the synthesized netlist, each flip-flop counted as
       the SDFH that replaces it
     - 1,738.6 um²
   * - Core width, 5 x 16.72 + 2 x 16 + 10 um, rounded up to whole sites
       of 0.054 um
     - 125.604 um
   * - Core height, (6,554.2 + 1,738.6) / 0.54 / 125.604, rounded up to
       whole rows of 0.27 um
     - 122.310 um
   * - Band above the macro row, core height less 84 um and the halo
     - 36.3 um
   * - Bank ``w x h``, core plus 2 x 1.08 um
     - 127.764 x 124.470 um

The first bank floorplan stood the macros in two columns of stacked macros
with the logic beside them. Its trial global route ended with 36,798
overflow, nearly all of it horizontal over the macros. In a row of six
columns with a band of 24 um (also 54%) the overflow was 16,088, since the
band could not carry the buses. Stacking the two small macros in one column
narrowed the row by 14.4 um and raised the band to 36.3 um, and the trial
route then ended without overflow (run ``bank_floorplan_2`` in ``runs/``).

Outline
~~~~~~~

The outline follows from the bank size and the three channels between the
banks. Two of them meet at the hub and carry the pin rows of the banks that
face them, so they are sized from those pins. The third, between ``u_bank1``
and ``u_bank2``, is a plain channel of at most 12 um.

The hub channels hold the top's logic and the banks' pin rows, and are
therefore not plain channels. The horizontal one, between ``u_bank0`` and
``u_bank1``, carries the north edges of both banks (760 pins each), and the
vertical one, between ``u_bank0`` and ``u_bank3``, carries their east edges
(428 pins each). The wires of a pin row leave along the channel, which takes
them on half of the tracks of M2 to M7 that run its way and keeps the other
half for the top's logic placed in it. M2, M4 and M6 give 64.24 horizontal
tracks per um (pitches of 36, 48 and 64 nm), and M3, M5 and M7 as many
vertical ones.

.. list-table:: Channels and outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Bank ``w x h``, routed (run ``bank_route_4``)
     - 127.764 x 124.470 um
   * - Horizontal hub channel, 2 x 760 / (64.24 x 0.5) = 47.32 um, rounded up
       to whole rows of 0.27 um
     - 47.520 um
   * - Vertical hub channel, 2 x 428 / (64.24 x 0.5) = 26.65 um, rounded up
       to whole sites of 0.054 um
     - 26.676 um
   * - Plain channel, 12 um rounded down to whole rows
     - 11.880 um
   * - ``W = 2w`` + vertical hub channel + 2 x 0.27 um margin, rounded up to
       an even number of sites
     - 282.744 um
   * - ``H = 3h`` + horizontal hub channel + plain channel + 2 x 0.27 um
       margin, 433.35 um rounded up to an even number of rows
     - 433.620 um
   * - Bounding box ``W x H``
     - 122,603 um²
   * - Notch, the northeast quarter ``W/2 x H/2``
     - 141.372 x 216.810 um, from (141.372, 216.810) to the corner
   * - Area of the L, 3/4 of ``W x H``
     - 91,953 um²
   * - Four banks
     - 63,611 um²
   * - Five register files
     - 1,405 um²
   * - Top start utilization, the synthesized cells (each flip-flop as its
       SDFH, 10,045 um²) and the register files over the L outside the banks
     - 40.4%

The outline is fixed from here on: the bounding box may not exceed 282.75 x
433.63 um or 122,610 um². The notch is a true quarter of the bounding box.
It holds no rows, no placement and no routing, and the rows of the west arm
stop at its edge.

Each bank is moved by up to eight rows or sites, away from the core edge,
until its pins lie on the top's tracks, so the channels come out slightly
narrower than the rule: 45.900 um and 26.352 um at the hub and 11.610 um
between ``u_bank1`` and ``u_bank2``. ``make utilization`` holds the plain
channel to 12 um, each hub channel to its rule less at most sixteen rows or
sites of that alignment, and the bank's start utilization to 54%, and it
reports the top's start utilization.

.. list-table:: Bank placement
   :header-rows: 1
   :widths: 16 34 14 36

   * - Instance
     - Lower left corner
     - Orientation
     - Pin corner after the mirror
   * - ``u_bank0``
     - (0.432, 2.160)
     - R0
     - Northeast, at the hub
   * - ``u_bank1``
     - (0.432, 172.530)
     - MX
     - Southeast, at the hub
   * - ``u_bank2``
     - (0.432, 308.610)
     - MX
     - Southeast, over ``u_bank1``
   * - ``u_bank3``
     - (154.548, 2.160)
     - MY
     - Northwest, at the hub

The sketch is not to scale.

::

   y=H    +-----------+
          |  u_bank2  |
          |   (MX)    |       transport engine
          +-----------+       (notch, W/2 x H/2)
          |  u_bank1  |<- gnt_
   y=H/2  |   (MX)    +--clk, req_ ->-----------+
          |           |     top region          |
          +-----------+                         |
   rsp_ ->             hub                      |
   y=h    +-----------+  +----------------------+
          |  u_bank0  |  |                      |
          |   (R0)    |  |     u_bank3 (MY)     |
   y=0    +-----------+  +----------------------+
          x=0        x=w ^                     x=W
                      dlv_

The hub is the crossing of the two hub channels. The pin corners of
``u_bank0``, ``u_bank1`` and ``u_bank3`` meet there. ``u_bank2`` reaches
the hub over ``u_bank1`` on M6 and M7, which is the longest 576-bit path of
the block and the reason for the spare cycles of the read latency.

The five register files stand unturned with their pin edges west in the top
region just below the notch, in three columns 24.192 um apart starting 16 um
east of the inner corner. The occupancy and tag link files of admission are
nearest the inner corner (``u_qp_ram`` in the north row, ``u_tag_link_ram``
below it), the tag record and arrival files of the tracker next, and the cell
link file of delivery last. Admission sits at the inner corner next to the
``req_`` and ``gnt_`` pins, and the tracker, the read crossbar and egress
toward the hub. The top's cells fill the top region, the hub channels and
the strip east of ``u_bank1`` and ``u_bank2``.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Ports
     - Pins
     - Place
   * - ``rsp_``
     - 534
     - West edge on M6, two tracks apart (0.128 um), 68.2 um centred on the
       horizontal hub channel above ``u_bank0``
   * - ``dlv_``
     - 551
     - South edge on M7, two tracks apart (0.128 um), 70.4 um centred on the
       vertical hub channel beside ``u_bank0``
   * - ``clk``
     - 1
     - South edge of the notch on M7, at the inner corner, the point of the
       inner edges nearest the hub
   * - ``req_``
     - 69
     - South edge of the notch on M7, four tracks apart, running east from
       the inner corner
   * - ``gnt_``
     - 53
     - West edge of the notch on M6, four tracks apart, running north from
       the inner corner
   * - ``scan_``, ``rst_n``
     - 34
     - Outer edges, clear of the two wide buses and of the notch

Neither wide bus fits in the mouth of its hub channel, which also takes the
pin escapes of the banks facing it. Both therefore run about one bank length
in top wiring over ``u_bank0``, and the M6 and M7 track budget over each bank
counts them together with the bus of ``u_bank2``.

The four banks share one pin plan. All its ports sit in its northeast corner, on
the east half of the north edge and the north half of the east edge, on M5
and M4, and the mirrors turn that corner toward the hub. No pin stands beside
the macro row, and the pins take every track of the edges that remain. The
write and read bits of the macros on one channel keep together: those of the
west and middle channels share the north edge in that order, in proportion to
their number, and those of ``u_payload3`` take the east edge.

Throughput
----------

The data path must move one beat in on ``rsp_`` and one beat out on ``dlv_``
in at least 95% of the cycles of the sustained workload, at both staging
depths (``STAGE_DEPTH`` 3 and 2). The testbench measures this at the ports.

.. list-table:: Sustained workload
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Definition
   * - Set-up
     - Reset, wait for ``req_ready``, write 1 to ``CTRL.armed``. Alpha codes
       stay at 2 (alpha 1).
   * - QPs
     - 32 active QPs, 3 + 7i mod 256 for i = 0 to 31
   * - Lengths
     - Uniform over 64 to 4096 bytes (n = 1 to 64, partial last beats
       included), drawn anew after each grant
   * - Requests
     - In each cycle the source picks one active QP at random and sends its
       pending read when the QP has no request waiting for its response and
       fewer than 8 reads that are granted and whose last beat has not yet
       been transferred on ``dlv_``. A deferred read is sent again 2 to 12
       cycles later with the same length. At most two requests wait for
       their responses.
   * - Beats
     - A read may receive beats once its grant is transferred on ``gnt_``.
       In every cycle the source offers the next beat of a read chosen at
       random among the four oldest granted reads that have beats left, so
       beats of up to four reads interleave at single-beat granularity. Each
       read's beats go in offset order.
   * - Delivery
     - ``dlv_ready`` is held high
   * - Window
     - The 20,000 cycles that follow the first 3,000 cycles after the
       ``CTRL.armed`` write
   * - Checks
     - Each delivered beat is compared with the reference model, no beat
       is lost or delivered twice, and once the workload has drained
       FREE_CELLS reads 1024, every BANK_FREE 256, OVERFLOW 0 and every tag
       status 0x40.

The run prints one line with the percentage of the window's cycles in which
a beat was transferred on ``rsp_`` and a beat was transferred on ``dlv_``,
with two decimals, for example::

  FIGURE both_beats_pct 97.25

The figure must be at least 95 at each staging depth.

Protocol models
---------------

The ordering and ownership rules of grants, beats, picks, unlinks, aborts,
releases and resets are model-checked in Murphi before and alongside the
RTL, in a message model and a cycle-by-cycle model of the QP pipeline. Their
rules, properties, sizes, what they leave out, their results and their
counterexamples are given in :doc:`models`. The design follows these
decisions taken in the models.

* The transport engine sends TAG_ABORT only for a read whose last beat it has
  not sent, and sends no beat of that tag after the abort (see `Abort and
  release`_).
* The transport engine writes ``CTRL.armed`` only when no beat of a read
  granted before the reset can still arrive (see `Reset`_).
* An unlink has priority over a request operation. An unlink waits at the
  pipeline input only while the pipeline holds, and no operation is decided
  then.
* The unlink of a read writes its QP word before the last beat of the read is
  transferred on ``dlv_``. In the RTL an unlink is taken with priority and
  finishes two stages later, delayed by the hold after a grant by two
  cycles at most, while the last beat of even a one-cell read leaves no
  earlier than nine cycles after the pick. Delivery also frees a read slot only after its
  unlink has been taken, so the rule holds by timing.
* ``held`` counts a picked read only after its unlink has written the QP
  word, and until then the read counts in ``occ``.
* In stage 2 the write of the operation one ahead has priority over the write
  of the operation two ahead, for the QP word and for the tag link.
* The tag link memory is never cleared. The link of an unlinked tag is not
  read again until the tag is granted and gets a successor, and idle is
  decided by comparing the forwarded tail with the tag.
* A read is decided at most every second cycle after a grant, so that the
  tag pool register has seen the grant.

A reference model at transaction level gives the outcome of each request
and beat at the ports. It has no cycle timing, and it writes the directed
cases of the testbench.

Test plan
---------

The self-checking testbench drives the top's ports and compares every
response and delivered beat with a scoreboard and, for the directed cases in
``tests/cases``, with the reference model. It has twelve runs, each selected
by ``+test=``. Sign-off runs all of them on the RTL, and on the synthesized
and final netlists of each level with random and all-ones starts. The bank is
tested where it stands, and also alone at its ports.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - Sustained workload and ``both_beats_pct`` (see `Throughput`_), idle
       state after it drains
   * - ``rate``
     - A backlog of complete two-cell reads delivered while beats arrive
       one per cycle: first beats of two-cell reads (at least 90 beats on
       ``dlv_`` in 100 cycles), beats of skipped offsets dropped and
       counted (the backlog out within 106 cycles), first beats of
       one-cell reads (at least 45 reads in 100 cycles). One QP of one-cell
       reads delivered back to back (``rate_one_qp_64b_read_cycles``), one
       QP of 64 B, 1 KiB and 4 KiB reads, two QPs of 256 B reads
   * - ``admit``
     - Reference-model case, held count, back-to-back admissions with
       exact statuses, admissions around the unlink of a QP's only read
   * - ``beats``
     - Reference-model case, beats with closed tags and wrong offsets
       dropped and counted
   * - ``abort``
     - Reference-model case, aborts near the last beat, late beats behind a
       fill, release and reuse, aborts under traffic
   * - ``ecc``
     - Single and double errors in every word, a single error in every bit,
       poison, counters
   * - ``backpressure``
     - No tag reuse while its beat waits, ``gnt_ready`` and ``dlv_ready``
       low and random, pool drained and refilled by one-cell reads
   * - ``banks``
     - Interleaved 4-cell and 16-cell reads
   * - ``reset``
     - Resets of 20 cycles and of one cycle in mid-traffic. From the cycle
       after the fifth edge, counting the one that samples ``rst_n`` low, no
       port takes a transfer. A beat
       and a request are offered in the first cycle after the reset, the
       request is taken in the first cycle of ``req_ready``, late beats of
       reads granted before the reset are dropped and counted, and the
       block reads its reset state
   * - ``tags``
     - Every tag through pick, abort and release
   * - ``queue``
     - Reads in consecutive admission slots, a full bank, empty free-index
       queues
   * - ``staging``
     - Reads of cells whose freed index is written again while a dead
       staged entry holds it, staging bursts and write holds in every bank

.. list-table:: Other simulations
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Runs on
   * - Bank at its ports (``rob_bank_tb``)
     - Bank RTL, in the bank's sign-off: read data, ``rd_data`` held between
       reads, free-list order, no overflow
   * - Four-state reset (``make reset-xsim``, ``make reset-xsim-netlist``)
     - RTL, and the final netlists of the top and the bank, in Icarus: no
       control output unknown after reset
   * - Scan shift (``make scan-sim``, ``make scan-sim-top``)
     - Placed bank, and every chain of the final top with the bank netlist
   * - Read latency (``make latency-netlist``)
     - Final netlists of the top and the bank
   * - Invariants (``make invariants``)
     - Every bench run with invariants bound into ``rob_order``,
       ``rob_admit`` and ``rob_top``
   * - Staging depth 2 (``make rate-depth2``)
     - Sustained workload at ``STAGE_DEPTH`` 2

Each of the project's own checks has a ``-bad`` target that runs it on an
input from ``tests/cases`` and must fail.

RTL freeze
----------

The RTL in ``rtl/`` is frozen as of commit df02e57, whose last change keeps
``dlv_ready`` off the egress clock-gate enables. Both levels were taken to
layout from that RTL. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and its commit message names that reason.

Changes since the freeze:

- The grant slots of ``rob_admit`` (``slot``, four entries of
  ``response_t``) are a packed array. As an unpacked array, synthesis took
  them for a memory and kept them as two words of two entries each, whose
  registers sign-off's rtl check could not match to the entries (run
  ``top_route_4``). The behaviour is unchanged; the routed top of that run
  still carries the old form.
- ``rsp_ready`` of ``rob_ingress`` and ``dlv_valid`` of ``rob_egress`` are
  gated with the reset. As registers alone they fell only at the end of the
  first cycle of reset, and in that cycle ``test=reset``, checking the ports
  from the edge at which ``core_rst_n`` falls, saw a beat sent on ``dlv_``
  and ``rsp_ready`` high. No port may take a transfer while the logic behind
  it is in reset (see `Reset`_). The routed tops up to run ``top_route_6``
  carry the registers without the gate.

Results
-------

The bank size and the outline are measured from the routed bank and the
synthesized top at RTL freeze, and the planned cell counts come from the first
synthesis of each level. Cell counts after layout, utilization, timing,
skew, IR drop, the read latency and ``both_beats_pct`` come from the runs of
the flow and the testbench and are recorded in the run records in ``runs/``.
The results of the protocol models
are given in :doc:`models`.
