Chilkoot-ROB interface
======================

Chilkoot-ROB is the RDMA read reorder buffer of one 400G port. The transport
engine sends read requests and configuration packets on the request channel and
receives one response for each on the grant channel. Response beats of granted
reads arrive on the response channel in any order across reads, and the block
delivers every read to host DMA on the delivery channel, in issue order within
each queue pair (QP). The block runs in one clock domain, ``clk``.

This document gives what can be seen at the ports of ``rob_top`` and of the bank
partition ``rob_bank``. Internal structure is described in :doc:`specification`.

Channels
--------

Every channel uses valid and ready. A transfer happens at a rising edge of
``clk`` when valid and ready are both high. A source holds valid and its fields
stable until the transfer. Every port is registered at its first or last
flip-flop. The four handshake outputs ``req_ready``, ``gnt_valid``,
``rsp_ready`` and ``dlv_valid`` pass one AND gate after their register, with
the block's reset register as the other input, so that they are low from
the first cycle of reset.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk``
   * - ``req_valid``
     - in
     - 1
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - Request ready
   * - ``req_kind``
     - in
     - 2
     - 0 read, 1 configuration write, 2 configuration read, 3 reserved
   * - ``req_qp``
     - in
     - 8
     - QP of a read
   * - ``req_len``
     - in
     - 13
     - Byte length of a read, 1 to 4096
   * - ``req_addr``
     - in
     - 12
     - Configuration address
   * - ``req_data``
     - in
     - 32
     - Configuration write data
   * - ``gnt_valid``
     - out
     - 1
     - Response valid
   * - ``gnt_ready``
     - in
     - 1
     - Response ready
   * - ``gnt_status``
     - out
     - 3
     - Response status (see below)
   * - ``gnt_tag``
     - out
     - 8
     - Granted tag, 0 for any other status
   * - ``gnt_qp``
     - out
     - 8
     - Copy of ``req_qp`` of the request
   * - ``gnt_data``
     - out
     - 32
     - Read-back data of an acknowledged configuration read, else 0
   * - ``rsp_valid``
     - in
     - 1
     - Beat valid
   * - ``rsp_ready``
     - out
     - 1
     - Beat ready
   * - ``rsp_tag``
     - in
     - 8
     - Tag of the read
   * - ``rsp_offset``
     - in
     - 12
     - Byte offset of the beat within the read, 64 times the beat number
   * - ``rsp_data``
     - in
     - 512
     - Beat data
   * - ``dlv_valid``
     - out
     - 1
     - Delivery valid
   * - ``dlv_ready``
     - in
     - 1
     - Delivery ready
   * - ``dlv_tag``
     - out
     - 8
     - Tag of the read
   * - ``dlv_qp``
     - out
     - 8
     - QP of the read
   * - ``dlv_offset``
     - out
     - 12
     - Byte offset of the beat, 64 times the beat number
   * - ``dlv_last``
     - out
     - 1
     - Last beat of the read
   * - ``dlv_bytes``
     - out
     - 7
     - Valid bytes in the beat, 1 to 64
   * - ``dlv_error``
     - out
     - 1
     - Uncorrectable codeword or poisoned cell
   * - ``dlv_data``
     - out
     - 512
     - Beat data after correction
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Scan bits [7:0] are the top's own chains. Bit 8 + 2b + k is chain k of bank
instance ``u_bank``\ *b*. Every ``scan_out`` bit is tied to 0 in the RTL and
is connected when the chains are stitched.

Requests and responses
----------------------

Every request transferred on ``req_`` gets exactly one response on ``gnt_``,
and responses leave in request order. ``gnt_qp`` always carries the request's
``req_qp``, also for configuration requests.

.. list-table:: ``gnt_status`` codes
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Name
     - Meaning
   * - 0
     - GRANT
     - Read granted, ``gnt_tag`` holds its tag
   * - 1
     - DEFER_THRESHOLD
     - The QP's occupancy would exceed its dynamic threshold
   * - 2
     - DEFER_BANK
     - The read's cells in some bank exceed that bank's free cells
   * - 3
     - DEFER_TAG
     - No tag is free
   * - 4
     - DEFER_QUEUE
     - The start bank's free-index queue has no index for the read
   * - 5
     - DEFER_DISARMED
     - ``CTRL.armed`` is 0
   * - 6
     - REJECT
     - Bad request (see below)
   * - 7
     - ACK
     - Configuration write done, or configuration read with data

A read is checked in the order below and gets the first status that applies.
A deferred read leaves no state behind, and the transport engine may send it
again.

.. list-table:: Order of checks for a read
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Status
     - Condition
   * - 1
     - REJECT
     - ``req_len`` is 0 or greater than 4096
   * - 2
     - DEFER_DISARMED
     - ``CTRL.armed`` is 0
   * - 3
     - DEFER_TAG
     - The tag pool is empty
   * - 4
     - DEFER_THRESHOLD
     - 4 * (occ + held + n) > F << c
   * - 5
     - DEFER_BANK
     - For some bank b, the read's cells in b exceed F_b
   * - 6
     - DEFER_QUEUE
     - The start bank's queue has no index left after the tracker's pop
   * - 7
     - GRANT
     - None of the above

Here n = ceil(len / 64) is the number of 64-byte cells, occ is the QP's
occupancy, held is the number of cells not yet freed of the QP's reads that
delivery has already unlinked, c is the QP's alpha code, F is the free cell
count and F_b the free count of bank b. The threshold therefore allows a QP at most
alpha times the free cells, with alpha = 2^c / 4. Cell k of a read (k = 0 to
n - 1) lies in bank (s + k) mod 4, where the start bank s advances by n (mod 4)
on every grant and is 0 after reset. A grant takes the lowest-numbered free
tag, subtracts n from F and the read's cells in bank b from F_b, and adds n to
the QP's occupancy. Every cell read out by delivery adds 1 to F and to its
bank's F_b. The exact rule and its timing are in :doc:`specification`.

A request of kind 3 gets REJECT. A configuration request gets ACK, or REJECT
when its address is not mapped, when a write goes to a read-only register, or
when the written value is out of range (an alpha code of 5 to 7, or an
injection bit above 71). A configuration write that gets REJECT changes
nothing.

Configuration registers
-----------------------

Configuration packets are requests of kind 1 (write, ``req_addr`` and
``req_data``) or kind 2 (read, ``req_addr``). Read-back data is returned in
``gnt_data``. Bits not listed read as 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000 + qp
     - QP_ALPHA
     - RW
     - Write: [2:0] alpha code 0 to 4. Read: [2:0] alpha code, [8] busy (the
       QP has a read linked), [26:16] occupancy. Reset: code 2 (alpha 1),
       occupancy 0
   * - 0x100 + tag
     - TAG_ABORT
     - RW
     - Write (any data): abort the tag. Read: tag status
   * - 0x200 + tag
     - TAG_RELEASE
     - RW
     - Write (any data): release a held tag. Read: tag status
   * - 0x300
     - FREE_CELLS
     - R
     - [10:0] F, 1024 when idle
   * - 0x301 + b
     - BANK_FREE
     - R
     - [8:0] F_b for bank b = 0 to 3, 256 when idle
   * - 0x310
     - DROPPED
     - RW
     - Read: [15:0] dropped beats, saturating. Write (any data): clear
   * - 0x311
     - CORRECTED
     - RW
     - Read: [15:0] delivered beats with a corrected single error and
       ``dlv_error`` = 0, saturating. Write (any data): clear
   * - 0x312
     - UNCORRECTABLE
     - RW
     - Read: [15:0] delivered beats with ``dlv_error`` = 1, saturating.
       Write (any data): clear
   * - 0x313
     - OVERFLOW
     - RW
     - Read: [3:0] sticky write-staging overflow, one bit per bank. Write:
       bits written 1 are cleared
   * - 0x320
     - INJECT
     - RW
     - Write: [2:0] word w, [9:3] bit b of the 72-bit word (0 to 63 data,
       64 to 71 check), [16] double. Read: [31] armed
   * - 0x330
     - CTRL
     - RW
     - [0] armed, 0 after reset

The occupancy in QP_ALPHA counts the cells of the QP's granted reads until
delivery unlinks them, after the pick and before the read's last beat is
transferred on ``dlv_``. Cells of an unlinked read count in held until they
are read out.

All counters and OVERFLOW are 0 after reset. An OVERFLOW bit means that a bank
lost a write and is reported as an error of the block. It never sets in
correct operation.

.. list-table:: Tag status, read at TAG_ABORT or TAG_RELEASE
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Flag
     - Set
   * - 0
     - open
     - Granted and not yet complete, beats are accepted
   * - 1
     - started
     - The first beat has arrived
   * - 2
     - done
     - All cells are written (by beats or by the abort fill)
   * - 3
     - head
     - The oldest linked read of its QP
   * - 4
     - picked
     - Picked by delivery
   * - 5
     - held
     - Aborted and not yet released
   * - 6
     - free
     - In the tag pool

After reset every tag reads 0x40 (free only).

Error injection
~~~~~~~~~~~~~~~

A write to INJECT arms one error. It flips bit b of word w of the encoded
codeword of the next beat transferred on ``rsp_``, and with [16] set it also
flips bit (b + 1) mod 72 of the same word. The injection then disarms. It is
applied to that beat even if the beat is later dropped. A write while an
error is armed replaces it. A single flipped bit is corrected on delivery and
counted in CORRECTED. A double flip gives ``dlv_error`` = 1 and is counted in
UNCORRECTABLE. Words and bits are numbered as in the codeword layout of
:doc:`specification`.

Response beats
--------------

A beat carries a tag, a byte offset and 512 bits of data. Beats of one read
must arrive in offset order. Beats of different reads may interleave in any
order. A beat is accepted into a cell only when all of these hold:

* its tag is open,
* its offset is 64 times the number of cells that have arrived for the tag (so
  the first beat has offset 0),
* its offset is below the read's length.

Any other beat is dropped and counted in DROPPED. This covers a beat of a free,
done, aborted or delivered tag, a beat with an unaligned, repeated or skipped
offset, and a beat past the length. The beat that brings the arrived count to n
marks the tag done and closes it. A dropped beat changes nothing else.

``rsp_ready`` is low during reset. It is also low for a cycle or more while the
tracker holds a beat, because a bank's write staging would overflow or the next
bank's free-index queue is empty, or while an abort fill is written. A beat of
offset 0 also waits in each cycle in which delivery reads the tag record of a
read that it picks. Delivery picks each read
once and has two read slots, so such a beat waits at most two cycles in a row
for this, and no more cycles in all than the reads that delivery picks.

Delivery
--------

Every granted read is delivered once on ``dlv_``, one beat per cell, in offset
order. Reads of one QP are delivered in grant order. The order between QPs is
free, and beats of different reads never interleave.

.. list-table:: Delivery fields
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Value for beat k of a read of length len and n cells
   * - ``dlv_tag``, ``dlv_qp``
     - The tag and QP of the grant
   * - ``dlv_offset``
     - 64 * k
   * - ``dlv_last``
     - 1 when k = n - 1
   * - ``dlv_bytes``
     - 64, or len - 64 * (n - 1) when k = n - 1
   * - ``dlv_error``
     - 1 for an uncorrectable codeword or a poisoned cell
   * - ``dlv_data``
     - The beat's data, corrected for a single error, passed as stored when
       uncorrectable, and all zero for a poisoned cell

A beat issued by delivery with ``dlv_ready`` high and no earlier beat waiting
appears on ``dlv_`` within 9 cycles. ``dlv_ready`` may be held low for any
time. No data is lost, and the block holds up admission as cells stay
allocated.

Abort and release
-----------------

A write to TAG_ABORT aborts an open tag. The tag closes, so later beats are
dropped, and it is marked held. Its missing cells are written with the poison
codeword, and the tag becomes done when that fill ends. The read is then
delivered like any other, with ``dlv_error`` = 1 on every poisoned beat and
the beats that had arrived delivered normally. A write to TAG_ABORT of a tag
that is not open (free, done or delivered) has no effect.

A write to TAG_RELEASE of a held tag clears held. A held tag returns to the
pool only after both its release and the transfer of its last beat on
``dlv_``, whichever comes later. TAG_RELEASE of a tag that is not held has no
effect. Both writes get ACK in every case, and the tag status shows the effect.
The transport engine must release a tag only when it forwards no more beats for
it, because a beat of the old read that arrives after the tag has been granted
again is taken as a beat of the new read.

The transport engine sends TAG_ABORT only for a read whose last beat it has not
sent, and sends no beat of that tag after the abort. Otherwise the last beat
can complete the read, the tag can be delivered and granted again to a read
requested ahead of the abort, and the abort then closes and poisons that new
read. Under this rule every abort finds its tag open, so every aborted tag is
held until its release.

Reset
-----

``rst_n`` is synchronized to ``clk`` and stretched, so the block stays in reset
for at least 8 cycles after a low pulse of any length, and ends it a few cycles
after ``rst_n`` rises. The banks are reset with the top and never alone, so the
block has one reset domain.

While the block is in reset, ``req_ready`` and ``rsp_ready`` are low and
``gnt_valid`` and ``dlv_valid`` are low. After the reset ends, ``req_ready``
stays low for 128 more cycles while the QP table is initialized. ``rsp_ready``
rises one cycle after the end of reset.

A reset forgets every outstanding read, tag, cell and beat. Every alpha code
returns to 2, every occupancy to 0, F to 1024, every F_b to 256, the start
bank to 0, every counter and OVERFLOW to 0, INJECT to disarmed and
``CTRL.armed`` to 0. Every tag is free. While ``CTRL.armed`` is 0 every read
gets DEFER_DISARMED. The transport engine writes 1 to ``CTRL.armed`` once it
forwards no beat of a read granted before the reset. Beats that arrive while
no tag is open are dropped and counted, so a request or beat in the first
cycle after reset gets the ordinary outcome: configuration requests are
served, reads are deferred with DEFER_DISARMED, and beats are dropped.

Where requests meet
-------------------

The table gives the outcome wherever two events can meet on one QP, tag, cell,
bank or memory port. Where the order is free, both outcomes are correct and a
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Events
     - Outcome
   * - Two reads of one QP back to back
     - The second sees the first's reservation in occupancy, F and F_b. Both
       are delivered in grant order.
   * - Grant and a cell read out in the same cycle
     - Both update F and F_b in that cycle. The grant is decided on the
       counts of the cycle before.
   * - QP_ALPHA write and reads of the QP
     - Ordered in request order. Reads requested before the write use the old
       alpha, reads after it the new one. Granted reads are never revoked, so
       the occupancy may stay above the new threshold until it drains.
   * - QP_ALPHA read and reads of the QP
     - Ordered in request order. The occupancy read includes every grant
       requested before it.
   * - TAG_ABORT and the last beat of the tag
     - Never happens. The transport engine sends no TAG_ABORT after the
       tag's last beat (see `Abort and release`_).
   * - TAG_ABORT and earlier beats of the tag
     - Free until the ACK of the abort is transferred on ``gnt_``. A beat
       accepted before the abort is delivered with its data, each cell after
       it is poisoned, and every beat transferred after the ACK is dropped.
   * - TAG_RELEASE and delivery of the held read
     - Free. The tag returns to the pool after the later of the two, that is
       the release write or the transfer of the read's last beat on ``dlv_``.
   * - TAG_RELEASE and beats of the tag taken before it
     - Ordered. The release takes effect only after every beat transferred
       on ``rsp_`` before the release request has been accepted or dropped,
       so a late beat of the aborted read is dropped even when the tag is
       granted again at once.
   * - TAG_RELEASE and reads requested before it
     - Free. A read requested before the release may be granted the
       released tag when the release takes effect before that read is
       decided.
   * - TAG_ABORT and TAG_RELEASE of one tag
     - Ordered in request order. A release before the abort has no effect, so
       the tag stays held.
   * - Grant of a tag and the previous read of that tag on ``dlv_``
     - A tag is granted again only after the last beat of its previous read
       has been transferred on ``dlv_``. Every beat on ``dlv_`` of the earlier
       read comes before the new grant on ``gnt_``.
   * - Status or counter read and beats in flight
     - Free. A read returns a snapshot taken at some cycle between the
       request's transfer and its response.
   * - INJECT write and beats in flight
     - Free for beats transferred before the ACK. Exactly one beat takes the
       error, and it is transferred no later than the first beat after the
       ACK.
   * - Counter clear and a count in the same cycle
     - The clear wins and that count is lost.
   * - CTRL write and reads in flight
     - Ordered in request order.
   * - Two pops of one bank's free-index queue
     - When the tracker and a grant take an index in one cycle, the tracker
       takes the queue's head and the grant the next entry. A grant that
       would find no index gets DEFER_QUEUE, so two reads never share a cell.
   * - Bank read and a staged write of one cell
     - The read returns the staged codeword, and the staged entry becomes
       dead. A dead entry never writes the SRAM and never forwards, so a
       later write of a reused index is never overwritten.
   * - Bank read and a write of one index in one cycle
     - Never happens. A cell is written before it is read and read before it
       is written again.
   * - Tracker write and delivery read in one bank in one cycle
     - The read goes to the SRAM and the write to staging. The tracker holds
       the beat when that bank's staging is full.

Bank partition ports
--------------------

``rob_bank`` is instantiated four times (``u_bank0`` to ``u_bank3``). All its
inputs are registered in its port register and all its outputs come from
flip-flops. Every port sits in the bank's northeast corner.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a top register
   * - ``wr_valid``
     - in
     - 1
     - Write a cell
   * - ``wr_index``
     - in
     - 8
     - Cell index
   * - ``wr_data``
     - in
     - 576
     - Codeword
   * - ``wr_overflow``
     - out
     - 1
     - Sticky, a write met full staging and was lost
   * - ``rd_valid``
     - in
     - 1
     - Read a cell and free it
   * - ``rd_index``
     - in
     - 8
     - Cell index
   * - ``rd_data``
     - out
     - 576
     - Codeword read
   * - ``rd_data_valid``
     - out
     - 1
     - ``rd_data`` valid
   * - ``fl_valid``
     - out
     - 1
     - A free index is sent
   * - ``fl_index``
     - out
     - 8
     - Free index
   * - ``fl_credit``
     - in
     - 1
     - One credit returned per pulse
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs, tied to 0 in the RTL

The bank has no ready signal. A read presented on ``rd_valid`` in cycle t
gives ``rd_data`` and ``rd_data_valid`` in cycle t + 3. Writes and reads are
taken in the order presented. In each cycle the port register decides as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Present
     - Action
   * - Read and write
     - The read goes to the SRAMs. The write is staged, or lost and
       ``wr_overflow`` set when staging is full.
   * - Read only
     - The read goes to the SRAMs.
   * - Write only
     - The write goes to the SRAMs.
   * - Neither
     - One staged entry drains. A live entry is written to the SRAMs, and a
       dead one only frees its slot.

A read whose index matches a live staged entry returns that entry's codeword
and marks it dead. There are ``STAGE_DEPTH`` staging entries, 3 by default and
2 in the reduced build. ``wr_overflow`` stays set until the bank is reset.

After reset the free list sends indices 0 to 255 in order and then the index
of every read, in read order. It sends at most one index per cycle and only
while it holds a credit. It starts with 8 credits, and the top returns one on
``fl_credit`` for each index it takes out of its queue.
