Ingress units
=============

The ingress path cuts the packet stream into cells, keeps them in 16 virtual
output queues in the cell buffer, and sends them to the transmit lanes as
grants come back from their destinations. It is built from four units in
``core_clk``: ``fip_segmenter``, ``fip_queue_manager``, ``fip_cell_buffer``
and ``fip_scheduler``. The signals between them are defined in
:doc:`microarchitecture` and the rules for requests, grants and restarts in
:doc:`interface`. Cycle counts on this page are core cycles, counted between
the clock edges at which the named transfers take place.

.. list-table:: Latency with no stall
   :header-rows: 1

   * - from
     - to
     - cycles
   * - beat transfer that completes a cell
     - ``segment_valid``
     - 3
   * - ``segment_valid``
     - transfer into the queue manager
     - 1 or 2, by slot parity
   * - transfer into the queue manager
     - ``enqueue_valid``
     - 1
   * - ``enqueue_valid``
     - request field carrying the new total
     - 3
   * - grant event at the scheduler input
     - ``dequeue_valid``
     - 3
   * - dequeue transfer
     - ``lane_cell_valid`` with ``buffer_read_data``
     - 3

Segmenter
---------

Beats enter a two-entry input FIFO. ``ing_pkt_ready`` comes from a register
that is set when the FIFO will have a free entry in the next cycle, ANDed with
the unit reset, and a beat can still be taken in every cycle. It is low during
reset and while the stages behind the FIFO are stalled.

The beat stage takes the FIFO head, zeroes the bytes past ``ing_pkt_bytes`` on
the last beat of a packet, and splits the beat into two 8-byte words. It also
computes the CRC-16 term of each word from a zero start value. ``ing_pkt_bytes``
is only used on a beat with ``ing_pkt_eop``. Every other beat is taken as 16
bytes, and ``ing_pkt_dest`` is only read on a beat with ``ing_pkt_sop``.

The assembly stage places the words of each beat at the word position of the
cell being built. Positions run from 0 to 6, and payload word 0 is cell bits
447:384. A beat that fills word 6, or that ends the packet, completes the
cell, which is then loaded into the cell register together with its header. A
full beat at position 6 completes the cell with its first word, and its second
word becomes word 0 of the next cell. If that beat also ends the packet, the
one-word cell that it leaves is sent in the next cycle and no beat is taken in
that cycle. Words 0 to 5 are held in six registers with a clock gate each, so
word 6 is never stored and goes straight into the cell register.

.. list-table:: Assembly state
   :header-rows: 1

   * - register
     - reset
     - meaning
   * - ``position``
     - 0
     - next free word of the cell being built
   * - ``partial_crc``
     - 0
     - XOR of the weighted CRC terms of the words held so far
   * - ``held_start``
     - 0
     - the cell being built is the first of its packet
   * - ``held_dest``
     - 0
     - destination of the open packet
   * - ``flush_pending``
     - 0
     - a one-word last cell waits to be sent
   * - ``flush_length``
     - 0
     - payload length of that cell

The payload CRC is computed without a serial pass. Because the CRC is linear,
the CRC of the 56 payload bytes equals the CRC of an all-zero payload XOR the
sum of one term per word. The term of a word is its CRC from a zero start,
carried through as many zero words as follow it in the cell. The carry through
k zero words is a constant 16 by 16 matrix, one for each k from 0 to 6, so
each CRC bit is a single balanced XOR tree. Unused words are zero and add
nothing.

The cell register holds the payload and the header fields. The header carries
the destination, the start flag, the length, the end flag and the CRC-16. The
source, the sequence number, the request and grant fields and the CRC-8 are
zero, and the transmit lane fills them in. The length is 56 in every cell but
the last of a packet. The cell register waits for ``segment_ready`` while the
assembly stage goes on filling the next cell. Only a beat that would complete
a second cell is held back.

The stream must be well formed. A beat with ``ing_pkt_sop`` inside an open
packet is not checked for.

Queue manager
-------------

The queue manager keeps 16 queues as linked lists over the 512 cells of the
cell buffer. Head, tail and length of each queue are flip-flops. The next
pointer of every cell is a word of one of two ``fip_sram_256x32`` macros,
the one that matches cell address bit 8. Bits 8:0 hold the pointer and the
other 23 bits are written as zero. Each macro is clocked only in the cycles
that access it, through the clock gate of its wrapper.

Free cells are kept in two free lists, one per half of the cell addresses,
linked through the same words. Each list is a LIFO with its top entry, its
second entry and a count in flip-flops, so a cell can be taken without waiting
for a memory read. After a pop, the new second entry is fetched from the
memory in the first cycle in which that macro is free, and the next pop from
the same half waits until it has arrived.

.. list-table:: State per free list
   :header-rows: 1

   * - register
     - reset
     - meaning
   * - ``free_count``
     - 256
     - free cells in the half
   * - ``free_top``
     - first cell of the half
     - cell taken by the next pop
   * - ``free_second``
     - second cell of the half
     - the cell linked after ``free_top``
   * - ``second_known``
     - 1
     - ``free_second`` is valid
   * - ``fetch_in_flight``
     - 0
     - a read of the next pointer of ``free_top`` returns in this cycle

.. list-table:: State per queue
   :header-rows: 1

   * - register
     - reset
     - meaning
   * - ``length``
     - 0
     - cells in the queue, 0 to 512
   * - ``head``
     - not reset
     - oldest cell, valid while ``length`` is not zero
   * - ``tail``
     - not reset
     - newest cell, valid while ``length`` is not zero

After a reset the unit writes the free lists into both macros, word ``a`` of
each half pointing to ``a + 1``. This takes 256 cycles, during which
``segment_ready`` and ``dequeue_ready`` stay low.

Cycles alternate between a transfer slot and an access slot.
Both handshakes take place only in the transfer slot. An enqueue writes the
cell buffer and the link from the old tail to the new cell in that cycle.
A dequeue reads the cell buffer and the freed cell's next pointer in the
following access slot. A cell-buffer write and read therefore never fall in
one cycle, a pop never meets a push, and each macro sees at most one queue
access per cycle. The unit takes one enqueue and one dequeue every two cycles
at most.

Enqueue
~~~~~~~

The tail and length of the presented cell's queue are looked up in the access
slot and registered, since neither can change in that cycle. ``segment_ready``
is therefore high only in a transfer slot that follows a cycle with
``segment_valid``, and only while a free list can pop. The cell is taken from
the half that was not used by the last enqueue, or from the other half if that
one cannot pop. Consecutive cells of one queue then sit in alternate halves,
so the link write and the refill of the popped list fall on different macros.
``enqueue_valid`` and ``enqueue_dest`` pulse in the cycle after the transfer.

Dequeue
~~~~~~~

The transfer registers the queue's head cell, its lane and sequence number,
and whether the queue keeps any cell. In the access slot the cell buffer is
read, and the head cell's next-pointer word is written with the top of its
half's free list. The same access returns the old word, which is the queue's
new head, because a read during a write returns the old word. The freed cell
thus becomes the new top of its free list at no extra memory access. The new
head is written into the queue registers two cycles after the transfer. A
dequeue of the same queue in that transfer slot takes it from the memory
output directly.

The read data of the cell buffer is valid three cycles after the transfer,
and ``lane_cell_valid`` (one-hot by ``dequeue_lane``) and ``lane_cell_seq``
are raised in that cycle.

If an enqueue and a dequeue of a queue that holds one cell fall in the same
transfer slot, the link is written before the dequeue's access reads it, and
the queue keeps the new cell as its head.

Cell buffer
-----------

The cell buffer is four ``fip_sram_256x256`` macros, two per bank. Each bank
holds 256 cells of 512 bits, bits 511:256 in one macro and 255:0 in the
other, and cell address bit 8 selects the bank. A write goes to the selected
bank in the cycle of ``write_enable``. A read is registered in a 512-bit
output register behind a clock gate, so the data is valid two cycles after
``read_enable`` and is held until the next read. The queue manager never reads
and writes one bank in the same cycle. Each macro is clocked only in the
cycles in which its bank is written or read, through the clock gate of its
wrapper.

The output register feeds the input registers of the four transmit lanes. The
clock gate takes ``scan_en`` as its test enable, which is why the unit has a
``test_enable`` port.

Scheduler
---------

The scheduler keeps the request, grant and credit state of each destination,
chooses the cells to dequeue and the lane for each, and drives the request
field that the transmit lanes place in their headers and idle blocks. Each
destination's registers sit behind their own clock gate, which is enabled
only in cycles that can change them and during reset.

.. list-table:: State per destination
   :header-rows: 1

   * - register
     - width
     - meaning
   * - ``queued``
     - 10
     - cells in the queue not yet requested
   * - ``request_total``
     - 5
     - request total sent, modulo 32
   * - ``grant_received``
     - 5
     - last accepted grant total, modulo 32
   * - ``credit``
     - 4
     - cells granted and not yet dequeued
   * - ``sequence_number``
     - 6
     - sequence number of the next cell dequeued
   * - ``credit_active``
     - 1
     - ``credit`` is not zero
   * - ``request_active``
     - 1
     - requests are outstanding

All of them reset to zero. The cells requested and not yet granted are
``request_total`` minus ``grant_received``, modulo 32.

Requests
~~~~~~~~

Every ``enqueue_valid`` adds one to ``queued``. In each cycle, every
destination with ``queued`` above zero and fewer than 15 cells requested moves
one cell to requested, so ``request_total`` never runs more than 15 ahead of
``grant_received``. No request is raised while ``restart_quiet`` is high.

The request field shows the next destination, round-robin, that has requests
outstanding after ``request_last``, and carries that destination's
``request_total``. The transmit lanes copy the field one cycle later, so the
scheduler keeps the shown destination in ``request_shown``. In a cycle with
``field_sent``, in which a lane puts its copy into a block, ``request_last``
takes ``request_shown`` and the field moves past it. A destination that is
shown and not yet sent stays while it has requests. Both picks are formed in
parallel and chosen by ``field_sent``. The field keeps its destination when
none has requests. The total shown can lag the register by one cycle, which is
harmless because receivers treat it as a running total.

Grants
~~~~~~

Received events are registered first. An event counts as a grant when it is
not a restart, its grant target is ``own_source``, ``restart_quiet`` is low
and the bit of its source in ``restart_hold`` is low. The grant total is
compared against its source's state in the next cycle. The step is the total
minus ``grant_received``, modulo 32. It is accepted when it is at least 1 and
no larger than the cells requested. Then ``grant_received`` takes the total
and ``credit`` grows by the step. A step of 0 is a repeat and a step of 16 to
31 is an older total, and both leave the state as it was. At most one event
arrives per cycle, and every destination compares in parallel, so events of
one source in consecutive cycles see each other's updates.

``credit`` has four bits. A destination grants only while fewer than 15 of our
cells are granted and not yet read, so ``credit`` cannot pass 15, and an
assertion checks this.

Dequeue and lane choice
~~~~~~~~~~~~~~~~~~~~~~~

A lane is open when ``lane_up`` is high, its bit of ``plane_down`` is low and
the scheduler holds its credit. From release 1.2 the scheduler's
``plane_down`` input also carries, while AUTO_DOWN is set, the lanes whose
receive side is not locked (``spray_down`` in ``fip_port``, from the patch in
``eco/``). The scheduler holds one credit per lane, set
by reset, spent by a dequeue to that lane and restored by a ``lane_credit``
pulse.

Each cycle the scheduler picks the next destination with ``credit_active``,
round-robin after the last destination dequeued, and the next open lane after
the last lane used. The choice is registered as ``dequeue_dest``,
``dequeue_lane`` and ``dequeue_seq`` with ``dequeue_valid``. Nothing is chosen
while ``restart_quiet`` is high or while no lane is open. The candidate is
held until the queue manager takes it, and both pointers move only then. On
the transfer the destination's ``credit`` drops by one, its
``sequence_number`` rises by one and the lane's credit is spent.
``dequeue_valid`` is low in the cycle after a transfer so that the next choice
sees the new credit. Since the queue manager takes a dequeue every second
cycle, this costs no throughput.

A held candidate is withdrawn, against the usual valid/ready rule, when a
restart of its destination arrives, when its lane closes, or when
``restart_quiet`` rises. Without this a dequeue could take a cell with no
credit left or send it to a lane in reset.

Peer restart
~~~~~~~~~~~~

A registered event with the restart flag from source ``s`` clears
``request_total``, ``grant_received``, ``credit`` and ``sequence_number`` of
destination ``s``. Its cells still in the queue become unrequested, so
``queued`` grows by the cells requested and the unspent credit. Restart events
are acted on also while ``restart_quiet`` is high, since clearing the state
twice changes nothing. A dequeue in the same cycle keeps its old sequence
number and is not counted back into ``queued``. ``fip_grant`` then holds the
source in ``restart_hold`` until at least one fabric round trip after its last
flag, and its grant events are ignored in that time, since older totals of s
can arrive behind the flag.

Throughput
----------

The stream delivers at most one full cell per 3.5 beats and the queue manager
takes one enqueue and one dequeue every two cycles, so the segmenter sets the
ingress rate. With four lanes open the lanes take one cell per 2.5 cycles and
with three lanes one per 3.3 cycles. Every one of these is above the required
one cell per 4.5 cycles. When one free list is empty and every link write and
dequeue access falls on the other macro, a pop can wait for its refill, and
the enqueue rate falls to one cell per four cycles in the worst case.
