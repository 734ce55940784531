Interface
=========

``fip_port`` is one port of the fabric interface chip. Packets from the
traffic manager enter on the ingress stream, are cut into 64-byte cells and
leave on four transmit lanes, one to each fabric plane. Cells from the four
planes arrive on four receive lanes, are put back in sequence per source and
leave as packets on the egress stream. This page gives everything that can be
seen at the ports and registers. Unless a rule says otherwise, a value that
this page does not fix is not part of the interface.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - Core clock, 1000 MHz.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``ing_pkt_valid``, ``ing_pkt_ready``
     - in, out
     - ``core_clk``
     - Ingress handshake. A beat transfers in a cycle in which both are high.
   * - ``ing_pkt_data[127:0]``
     - in
     - ``core_clk``
     - Packet bytes, byte 0 of the beat in bits 127:120.
   * - ``ing_pkt_sop``, ``ing_pkt_eop``
     - in
     - ``core_clk``
     - First and last beat of a packet. A one-beat packet has both.
   * - ``ing_pkt_bytes[3:0]``
     - in
     - ``core_clk``
     - Valid bytes in the beat, 0 meaning 16. Only the last beat of a packet
       may be partial. The valid bytes are the most significant ones.
   * - ``ing_pkt_dest[3:0]``
     - in
     - ``core_clk``
     - Destination port, read on the first beat.
   * - ``egr_pkt_valid``, ``egr_pkt_ready``
     - out, in
     - ``core_clk``
     - Egress handshake. Once raised, ``egr_pkt_valid`` and the beat stay
       unchanged until ``egr_pkt_ready`` is high.
   * - ``egr_pkt_data[127:0]``, ``egr_pkt_sop``, ``egr_pkt_eop``,
       ``egr_pkt_bytes[3:0]``
     - out
     - ``core_clk``
     - As on the ingress stream.
   * - ``egr_pkt_source[3:0]``
     - out
     - ``core_clk``
     - Source port of the beat, on every beat.
   * - ``egr_pkt_error``
     - out
     - ``core_clk``
     - High on the last beat of a packet that lost a cell.
   * - ``tx_clk``
     - in
     -
     - Transmit clock from the PHY, 804.92 MHz.
   * - ``tx_rst_n``
     - in
     - async
     - Transmit reset, active low.
   * - ``tx_data0[65:0]`` to ``tx_data3[65:0]``
     - out
     - ``tx_clk``
     - Transmit lanes 0 to 3, one block per cycle.
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - Recovered clocks of receive lanes 0 to 3, 804.92 MHz each, every one
       within ±100 ppm of that frequency, wander included.
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - in
     - async
     - Receive lane resets, active low.
   * - ``rx_data0[65:0]`` to ``rx_data3[65:0]``, ``rx_valid0`` to
       ``rx_valid3``
     - in
     - ``rx_clk<n>``
     - Receive lanes. A block is taken in each cycle with ``rx_valid<n>``
       high.
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr[7:0]``, ``ctl_wdata[31:0]``
     - in
     - async
     - Control port request, direction, word address and write data.
   * - ``ctl_rdata[31:0]``, ``ctl_ack``
     - out
     - async
     - Control port read data and acknowledge.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - ``scan_clk``
     - Scan enable and the eight chains. ``scan_en`` is low in functional
       mode.

Packet streams
--------------

A packet is one or more beats from a beat with ``sop`` to a beat with ``eop``.
Every beat but the last carries 16 bytes. Packets of any length from one byte
are accepted. ``ing_pkt_dest`` may name any port, the port's own number
included. ``ing_pkt_ready`` may fall at any beat; it is low while the core is
in reset and while the cell buffer is full.

On the egress stream, packets from different sources interleave at cell
boundaries, and the beats of one source are always in order. A packet that
loses a cell other than its first ends with one extra beat with
``egr_pkt_eop`` and ``egr_pkt_error`` set, also when its earlier beats have
not left yet. The data and byte count of that beat are not defined. A packet
that loses its first cell is dropped without trace. The cells that follow a
loss are dropped up to the next cell that starts a packet.

Lane blocks
-----------

Every lane carries one 66-bit block per clock. Bits 65:64 are the sync
header: ``01`` for a data block and ``10`` for a control block. Other values
are invalid and are counted as errors. Bits 63:0 hold the block. Bit 63 is
sent first in every field.

.. list-table:: Control blocks
   :header-rows: 1

   * - type (bits 63:56)
     - block
     - contents
   * - ``0x4B``
     - frame marker
     - Bits 55:0 hold ``0xA5C3965A3C690F``. Any other value is not a marker.
   * - ``0x1E``
     - idle
     - Source, request, grant, restart flag and CRC-8 (below).
   * - ``0x2D``
     - bare idle
     - Bits 55:0 are zero. The receiver ignores it.

.. list-table:: Idle block fields
   :header-rows: 1

   * - bits
     - field
   * - 55:52
     - source, the sender's port number
   * - 51:48
     - request destination
   * - 47:43
     - request total
   * - 42:39
     - grant target
   * - 38:34
     - grant total
   * - 33
     - restart flag
   * - 32:8
     - zero
   * - 7:0
     - CRC-8 over bits 63:8

A cell is eight consecutive data blocks. The first is the cell header and the
other seven carry the 56 payload bytes, byte 0 in bits 63:56 of the second
block. Unused payload bytes of a short cell are zero.

.. list-table:: Cell header fields
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - destination
   * - 59:56
     - source
   * - 55:50
     - sequence number
   * - 49
     - start flag, set in the first cell of a packet
   * - 48:43
     - payload length in bytes, 1 to 56 (56 in every cell but a packet's last)
   * - 42
     - end flag, set in the last cell of a packet
   * - 41:38
     - request destination
   * - 37:33
     - request total
   * - 32:29
     - grant target
   * - 28:24
     - grant total
   * - 23:8
     - CRC-16 over the 56 payload bytes
   * - 7:0
     - CRC-8 over bits 63:8

The CRC-8 uses the polynomial 0x07 and starts from zero. The CRC-16 uses the
polynomial 0x1021 and starts from all ones. Both shift the data in from its
most significant bit, are not reflected and have no final inversion. The
CRC-16 covers the payload bytes in order, byte 0 first.

Frames
------

A frame is 2048 blocks, with the frame marker in its first slot. All four
transmit lanes share ``tx_clk`` and send their markers in the same cycle,
exactly every 2048 blocks. A cell never spans a marker, so a lane carries at
most 255 cells a frame. When no whole cell is ready the lane sends idle or
bare idle blocks.

The fabric planes start their frames on a common tick, so a received frame
can be one block longer or shorter than 2048. A receive lane is locked after
two markers that are 2047 to 2049 blocks apart, and loses lock when two
expected markers in a row are missing. A receive lane delivers cells only
while it is locked and its plane is not marked down.

Deskew aligns the receive lanes on their markers. Lanes that are locked, up
and whose markers arrive within ``ELASTIC_DEPTH``/2 words of each other (3
words at the depth of 6 that the port is built with), with one more word of
frame-length jitter, form the aligned set, and their words are released
together from each marker. A lane whose marker arrives ``ELASTIC_DEPTH``/2 + 3
words or more after the earliest leaves the set and is counted in
ALIGN_LOSSES. At ``ELASTIC_DEPTH``/2 + 2 words it may stay or leave, because
the crossing into the core clock moves a lane's words by up to a cycle. The
lanes whose markers arrive within the window of the earliest stay in the set.
A lane whose marker does not arrive, such as a lane whose ``rx_clk<n>`` has
stopped, leaves the set as well. A lane rejoins at a later marker that falls
in the window. A lane outside the set still delivers its cells, without
alignment. No cell is lost on any lane when a lane leaves or
joins.

Requests, grants and sequence numbers
-------------------------------------

Each port holds, for each destination, a request total and a grant total that
run modulo 32, and a sequence number that runs modulo 64. Every cell header
and idle block carries one request (destination and total) and one grant
(target and total). The fabric delivers a request to its destination and a
grant to its target. A received block is used only if its CRC-8 passes and
the request destination or grant target is the receiving port's own number.

The four transmit lanes share one request field and one grant field. A lane
puts them into a block in each cycle in which it writes a cell header or an
idle block, and lanes that write in the same cycle carry the same values. A
field moves on only by a value that a lane has put into a block, so no value
is lost between the port's choice and the lanes. A lane whose plane is down
for the cells that the port sends (PLANE_DOWN, or AUTO_DOWN with the lane out
of lock) still carries the fields, but its blocks do not move them on. At
full load every lane sends cells back to back, and since all planes start
their cells in the same slot after each frame marker, the lanes can write
their headers in the same cycles. A new field value is then sent once per
cell time (9.94 ns), and a frame's end adds at most one cell time. A source
in the grant field's rotation is therefore named on ``tx_data`` again at
most 181 core cycles after it was last named (199 at the grade).

.. list-table:: Sending side, per destination
   :header-rows: 1

   * - rule
     - value
   * - Cells requested and not yet granted
     - at most 15. Further cells wait unrequested.
   * - Request field
     - rotates round-robin over destinations with cells requested and not yet
       granted, one destination per value sent, so a lost block only delays a
       request.
   * - Received grant total G
     - accepted if G minus the last accepted total, modulo 32, is 1 or more and
       no more than the cells requested and not yet granted. Otherwise it is
       ignored (0 is a repeat, 16 to 31 an older total overtaken on another
       plane).
   * - Cells sent
     - only against grants. The sequence number is assigned when the cell
       leaves its queue and counts per destination.
   * - Lane choice
     - round-robin over lanes whose plane is not marked down and whose
       transmit domain is out of reset. With AUTO_DOWN set, a lane whose
       receive side is not locked counts as marked down.

.. list-table:: Receiving side, per source
   :header-rows: 1

   * - rule
     - value
   * - Received request total R
     - accepted if R minus the last accepted total, modulo 32, is 1 to 15.
   * - Grants
     - round-robin over sources with requests not yet granted, while the cells
       granted and not yet read out to the egress stream stay below 15. This
       keeps every grant inside the source's 16-slot window.
   * - Grant field
     - rotates over every source that has granted cells not yet read or
       requests not yet granted, so a lost grant is repeated. A source whose
       read point has passed a lost cell with no later cell of it in the
       window, and which has had no cell accepted since, also enters the
       rotation once whenever its request total arrives as a repeat while
       every cell of it is granted. The rotation moves on only by values
       sent. A new grant total goes ahead of the rotation if the rotation has
       moved on 16 times since the last new total that went ahead, and
       otherwise leaves when the rotation names its source. Counting a value
       once however many blocks carry it, a source in the rotation is named
       again within 17 values, and a granted source within 18 values of the
       grant, the first of which can be the value already on its way with
       the older total. A lone new grant at an otherwise quiet port leaves in
       the first or second value.
   * - Window
     - a cell with sequence number q is accepted if q minus the read point,
       modulo 64, is below 16 and that slot holds no cell and no loss. The read
       point is the oldest sequence number not yet read out. Other cells are
       dropped and counted in WINDOW_DROPS.
   * - Order
     - cells of one source leave in sequence. An in-sequence cell is sent on
       at once when the egress stream is free.
   * - Loss
     - while a source has granted cells that have not arrived and the next
       expected cell is missing, a timer runs. It starts from zero when that
       condition begins and again whenever a cell arrives in sequence. After
       LOSS_TIMEOUT core cycles the missing cell is declared lost and counted
       in LOST_CELLS, and the packet that held it is ended or dropped as
       described under Packet streams. A lost cell that arrives later is
       dropped.

Totals are compared modulo 32. This is safe only while no block is overtaken
by another of the same sender that was sent more than one request-and-grant
round trip later, so the fabric must keep the difference in delay between its
planes below that round trip (about 64 core cycles, see the specification).
The loss timeout must be longer than the longest time that a granted cell can
take to arrive. At full load, timeouts below about 700 core cycles declared
healthy cells lost in simulation, and with the fabric round trip at its limit
a peer's cell arrived 1077 cycles after its grant. A port's cells to its own
number take a round trip more, because both the grant and the cell go out to
a plane and come back, and they set the bound. The longest time is therefore
two round trips at the limit, the wait behind the source's other granted
cells, and one repeat of a lost grant:

.. list-table:: Longest time from a grant to its cell's arrival, core cycles
   :header-rows: 1

   * - part
     - 1.0 GHz
     - 1100 MHz
   * - two fabric round trips at the limit of 1024 ns
     - 2048
     - 2254
   * - the source's backlog: 15 granted cells for each of 16 destinations,
       at one cell per 2.5 cycles on the four lanes (2.74 at the grade)
     - 600
     - 658
   * - the grant's first field and one repeat of it at full load: 35 values,
       the first in the cycle after the grant and then one per cell time of
       9.94 ns, one more cell time for a frame's end and two cycles for the
       crossing into ``tx_clk``
     - 351
     - 386
   * - total
     - 2999
     - 3298
   * - margin of the reset value of 4096
     - 37%
     - 24%

In the testbench's round-trip case a port's own cells arrived up to 2149
cycles after their grant at 1.0 GHz and 2166 at the grade (release 1.8, run
s14), so the reset value leaves 91% and 89% there. The reset value is the same at
both grades. Software may write a larger value, and a value below the total
of its grade can declare healthy cells lost. A real lost cell holds its
source's window for the whole timeout, 4.1 us at 1.0 GHz and 3.7 us at the
grade, in which the source's grants stop once 15 of its cells are granted and
not read. The timer starts again whenever the head moves, so k cells lost in
one window are declared one after the other and hold the source for k
timeouts. A plane that fails with AUTO_DOWN at 0 loses about 4 of a window's
15 cells, which then hold the source for about 16.4 us, twice as long as
with the earlier reset value of 2048.

Restart
-------

When ``core_rst_n`` is released, the port clears its sequence numbers and
totals, which its peers still hold. It then runs a restart sequence that
tells every peer to clear its state for the port. From release 1.5 the
sequence waits for its start, so that its flags carry the port's own number
and reach the fabric:

1. The port waits until SOURCE has been written since the core reset and the
   transmit side is out of reset as the core sees it, that is ``tx_rst_n``
   released and its synchronizer passed. A port whose SOURCE is never
   written starts once the count below has run 3584 core cycles, the
   length of steps 2 and 3, with the transmit side out of reset, and then
   sends source 0.
2. For 2560 core cycles (one frame and some margin) every idle block that it
   sends carries the restart flag.
3. For a further 1024 core cycles it sends plain idle blocks.
4. It goes on sending plain idle blocks until every receive lane whose
   PLANE_DOWN bit is clear is locked, for at most 3072 cycles more
   (release 1.4 and later).

The count starts when the core leaves reset, three to four cycles after
``core_rst_n`` rises, at the end of its synchronizer. The start conditions
are evaluated in every cycle from then on, and step 2 begins in the cycle
after the first cycle in which both hold, so 3585 cycles after the count
starts at the latest on the bound. A SOURCE write in that cycle delays it by
one cycle. Steps 2 to 4 are counted from that
cycle, the start, and then run in full. During the whole sequence the port
sends no cells, requests or grants and ignores every received cell, request
and grant. In step 1 its transmit lanes send frame markers and bare idle
blocks only, as during a core reset, so no idle block carries a source,
request, grant or flag. The fabric round trip, the ports' own latency
included, must be shorter than step 3. The request and grant fields of a
block with the restart flag are ignored. STATUS bit 8 is high from the
release of ``core_rst_n`` to the end of the sequence, step 1 included. At the
1100 MHz grade step 2 is 2816 cycles, step 3 1127, step 4 at most 2969
cycles long and the bound of step 1 3943 cycles (:doc:`speed_grade`).

Software that writes SOURCE within a few hundred cycles of the release, as
the integration notes ask, starts the sequence at that write. A port whose
``tx_rst_n`` is released after ``core_rst_n`` starts once its transmit side
is out of reset, so its flags are sent in full however late the release
comes. From the start to the end of step 2 every idle block carries the
flag, the first one included.

The bound makes the SOURCE write a deadline. Software must write SOURCE
within 3584 cycles of the release (3.58 us, 3943 cycles at the grade), unless
the port's number is 0. A later write starts the sequence again with the
written value, so the peers still clear their state for the port, but the
flags sent before it carry source 0 and clear every peer's state for port 0.
Port number 0 should therefore go to a port whose software may miss the
deadline.

The lock that counts is the lane's STATUS bit, which follows the lane's
markers and resets by three to four cycles. A core reset clears the frame
lock of every receive lane, and a lane locks again on the second marker in
the window. Released together with ``core_rst_n``, a lane on a working plane
therefore locks at most two frames (4096 blocks, 5.09 us) after the release,
plus a few cycles of reset synchronizers and elastic buffer, and each marker
that is missed or corrupted adds a frame. The lanes lock during step 1 as in
any other step. Steps 2 and 3 take 3.58 us, so step 4 lasts at most about
1.6 us on working planes after a start soon after the release, and less
after a later start. The condition is evaluated in every cycle from the last cycle of
step 3. If it holds then, the sequence ends exactly 3584 cycles after the
start. Otherwise it ends in the cycle after the first cycle in which it
holds, and at the latest 6656 cycles (6.66 us) after the start, when the
restart count, which runs on through step 4 and wraps, reaches the end of
step 2 again.

.. list-table:: Events before the start (step 1)
   :header-rows: 1

   * - event
     - behaviour
   * - SOURCE written
     - The sequence starts in the second cycle after the access if the
       transmit side is out of reset, else once it is. The written value is
       sent from the first flag on. A write of 0 counts as a write.
   * - ``tx_rst_n`` asserted or released
     - The sequence waits while the transmit side is in reset as the core
       sees it, and starts once it is out of reset and SOURCE has been
       written or 3584 cycles have passed since the release.
   * - no SOURCE write
     - The sequence starts 3585 cycles after the count starts, or once the
       transmit side is out of reset if that is later, and its flags carry
       source 0. This serves a port 0 under software of releases 1.4 and
       earlier, which need not write SOURCE. Its sequence then ends at the
       earliest 7169 cycles after the count starts.
   * - PLANE_DOWN or AUTO_DOWN written, a lane locks or loses lock
     - No effect on the start. A PLANE_DOWN write counts for step 4 as
       described below.
   * - ``core_rst_n``
     - The sequence starts again from step 1, and a SOURCE write made
       before the reset no longer counts.

.. list-table:: Events from the start
   :header-rows: 1

   * - event
     - behaviour
   * - SOURCE written during steps 2 to 4
     - The sequence goes back to step 1 in the cycle after the access and
       starts again in the next cycle, so every flag of the new step 2
       carries the written value. Flags sent before the write carry the old
       value, and each peer clears its state for that number too. Blocks
       that a lane wrote towards its pins before the access, at most three
       idle blocks a lane, still leave after it with the old value.
   * - SOURCE written after the end of the sequence
     - No effect on the sequence. The new value is sent from the next idle
       block and header.
   * - ``tx_rst_n`` asserted during steps 2 to 4
     - The sequence goes back to step 1 in the cycle after the reset
       reaches the core, and starts again from step 2 once the transmit
       side is out of reset, so every flag of step 2 is sent after the
       last transmit reset of the sequence. Without a SOURCE write the new
       start also waits for the bound, which a start sets back, so it comes
       at the earliest 3584 cycles after the previous start.
   * - ``tx_rst_n`` asserted after the end of the sequence
     - No effect on the sequence, as in earlier releases. The port keeps
       its sequence numbers and totals, so no flag is needed. Cells that the
       reset cuts short are recovered by the loss timers.
   * - a lane locks
     - The sequence ends in the next cycle if it is in step 4 and every
       other lane whose PLANE_DOWN bit is clear is locked in the same cycle.
   * - a locked lane loses lock again, or ``rx_rst<n>_n`` is pulsed
     - The port waits until the lane is locked again, however often this
       happens, up to the limit. Only a cycle in which all these lanes are
       locked at once ends the sequence early.
   * - a lane does not lock (a dead plane, a lane whose reset is released
       late, or two missed markers)
     - The sequence ends at the limit, 6656 cycles after the start. The
       lane then behaves as in release 1.3 and earlier: with AUTO_DOWN at 0
       the port sends cells on its plane, which are lost, until software
       sets the plane's PLANE_DOWN bit, and with AUTO_DOWN at 1 the plane is
       left out of the lane choice until the lane locks. Software can end
       the wait earlier by setting the PLANE_DOWN bit of a plane that it
       knows to be dead. STATUS shows bit 8 high and the lane's lock bit low
       during the wait, and the lock bit low after it.
   * - PLANE_DOWN written
     - The new value counts from the cycle after the access. Setting a bit
       stops the port from waiting for that lane, and clearing the bit of a
       lane that is not locked makes it wait again, if the sequence has not
       ended yet. After the end of the sequence no write starts a new wait.
   * - AUTO_DOWN written
     - No effect on the wait. Every lane is out of lock after a core reset,
       so a wait that AUTO_DOWN could end would end at once whenever
       software sets AUTO_DOWN in its first accesses, and cells that peers
       send on a plane that locks late would be lost.
   * - ``core_rst_n``
     - The sequence starts again from step 1.

The transmit lanes start a new frame with a marker after ``tx_rst_n``, so a
fabric plane that receives them may have to lock on them again. Released
after a reset of at least two frames, the plane's receiver has lost its lock
and locks on the second marker, one frame after the release, which step 2
outlasts by 15 to 19 blocks in simulation. A shorter transmit reset can leave the plane's
receiver locked on the old frame for up to two more frames, so ``tx_rst_n``
must be held for at least two frames (5.09 us) whenever it is asserted
during a restart sequence or together with ``core_rst_n``.

The wait of step 4 depends only on the port's own receive lanes, which lock
on the markers that every peer sends in every state, core reset and restart
included. Two ports that restart at the same time therefore each start and
end their sequence independently. The peers' totals for this port were
cleared by the restart flags, and their requests to it carry running totals,
so requests sent during the sequence are not lost. The first request
received after the end of the sequence carries them all.

A port that receives a restart flag from source S clears its reorder state for
S, discards S's cells not yet read, ends an open packet of S with an error
beat and then drops cells of S up to the next start flag. It clears its
request and grant totals for S in both directions and its sequence number
towards S, and counts every cell still queued for S as not yet requested.
From the first flag of S that it takes until 1025 to 1280 cycles after the
last one (1129 to 1410 at the 1100 MHz grade, at least one fabric round
trip in both), the port ignores the request and grant fields and the cells
of S, because blocks that S sent before its reset can arrive behind its
flags. A flag that a newer event of its lane replaces before the port acts
on it is not taken. S sends the port no cell in that time, since it holds
no grant. A newer field of S that arrives in that time is taken at its next
repeat. Flags that carry the port's own number start no such hold. These
steps can be repeated with no further effect, so every restart flag of the
sequence can be acted on.

Throughput and latency
----------------------

The port carries one 56-byte payload cell per 4.5 core cycles in each
direction, sustained. The four lanes carry up to one cell per 2.5 core
cycles (2.74 at the 1100 MHz grade), and the port sends at that rate while
it holds granted cells. An in-sequence cell, with the lanes aligned and no
skew between them, the egress stream free and no earlier cell held in the
reassembler, takes at most 18 core cycles from the ``rx_clk<n>`` edge that
launches its last block onto the receive lane pins to the ``core_clk`` edge
that launches its first beat onto the egress port. Skew between the lanes of
the aligned set adds to it, and so does, once a frame, a wait of up to
``ELASTIC_DEPTH``/2 + 2 words for a locked lane outside the set whose marker
is late or missing.

Control port
------------

The control port has no clock. The requester sets ``ctl_addr``,
``ctl_write`` and ``ctl_wdata``, then raises ``ctl_req`` and holds all of
them until ``ctl_ack`` is high. ``ctl_ack`` rises once the access is done,
with ``ctl_rdata`` valid for a read. The requester then lowers ``ctl_req`` and
must wait for ``ctl_ack`` to fall before the next request. An access takes
about five core cycles each way. While the core is in reset, ``ctl_ack`` stays
low and the request waits.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - PORT_ID
     - read
     - 0x46495001
     - Identification.
   * - 0x01
     - SOURCE
     - read, write
     - 0
     - Bits 3:0, the port's own number, sent as source in every header and
       idle block. From release 1.5 the first write after a core reset
       starts the restart sequence, and a write during the sequence starts
       it again with the written value (see Restart).
   * - 0x02
     - PLANE_DOWN
     - read, write
     - 0
     - Bits 3:0, bit n marks plane n down. Nothing is sent on its lane but
       idle blocks and markers, and nothing received on it is used. Bit 6,
       AUTO_DOWN, treats a plane whose receive lane is not locked as down for
       the cells that the port sends (release 1.2 and later). Bits 5:4 read
       as zero.
   * - 0x03
     - LOSS_TIMEOUT
     - read, write
     - 4096
     - Bits 15:0, the loss timeout in core cycles. A value below 2999 at
       1.0 GHz or 3298 at the 1100 MHz grade can declare healthy cells lost
       (see Loss). The reset value was 2048 up to release 1.4.
   * - 0x04
     - STATUS
     - read
     - 0
     - Bits 3:0, lane n locked. Bits 7:4, lane n in the aligned set. Bit 8,
       restart sequence running, the wait for its start and for the lanes'
       lock included.
   * - 0x08 to 0x0B
     - LANE_ERRORS0 to 3
     - read, write
     - 0
     - Bits 15:0, blocks and cells of lane n rejected by the CRC-8 or by a
       broken cell. Bits 31:16, cells rejected by the CRC-16.
   * - 0x0C
     - WINDOW_DROPS
     - read, write
     - 0
     - Bits 15:0, cells dropped outside the window or as duplicates.
   * - 0x0D
     - LOST_CELLS
     - read, write
     - 0
     - Bits 15:0, cells declared lost.
   * - 0x0E
     - ALIGN_LOSSES
     - read, write
     - 0
     - Bits 15:0, times a lane left the aligned set.

Counters saturate at all ones. A write of any value clears a counter. When a
write and an increment of the same counter fall in one cycle, the write wins
and the increment is lost. A write to PORT_ID or STATUS is acknowledged and
changes nothing. Other addresses read as zero and ignore writes.
SOURCE and PLANE_DOWN should be written before traffic starts. A change of
SOURCE while cells are in flight leaves the peers' state for both numbers
undefined until their loss timers expire.

Automatic plane down
~~~~~~~~~~~~~~~~~~~~

A plane that fails usually shows first as a receive lane that loses lock. With
AUTO_DOWN at 0 the port keeps sending a quarter of its cells on that plane
until software sets the plane's PLANE_DOWN bit, and every such cell is lost
and waits out the loss timeout at its destination. With AUTO_DOWN at 1 the
port stops by itself. AUTO_DOWN is a bit of PLANE_DOWN so that the manual and
the automatic mask are written and read together, and one write moves a port
from one to the other. Release 1.2 is a change in the metal masks M1 to M4
alone, and of the free bits only bit 6 of the write data reaches the
registers on those layers, so AUTO_DOWN is bit 6 and bits 5:4 stay free.
Releases before 1.2 ignore the bit. Software written for them must be
checked before it runs on release 1.2, because a write of ones into the unused
bits of PLANE_DOWN now sets AUTO_DOWN.

While AUTO_DOWN is 1, a plane whose receive lane is not locked (STATUS bit n
low) is down for the lane choice exactly as if its PLANE_DOWN bit were set.
The plane returns to the choice in the cycle after its lane locks again, and
the lane is then chosen in its turn. The receive side is not changed, because
a lane that is not locked delivers nothing in any case.

.. list-table:: Lane n with AUTO_DOWN at 1, lock lost at core edge E
   :header-rows: 1

   * - item
     - behaviour
   * - last cell given to lane n
     - taken at edge E + 1 at the latest, by a candidate chosen before E. From
       edge E + 2 no cell is taken for lane n.
   * - cells already given to lane n
     - at most three besides that one, in the serializer register and the
       16-block transmit FIFO, one of them partly sent. They are sent on lane
       n as usual, and if the plane has failed they are lost and their
       destinations recover them through the loss timeout.
   * - requests and grants
     - unchanged. Every lane carries them in its idle blocks and cell headers,
       the request field rotates and grants are repeated, so those lost on
       the failed plane are carried by the others.
   * - all four lanes out of lock
     - no cell is sent. Cells wait in their queues and the ingress stream is
       held off once the cell buffer is full. A lane needs up to 5.1 us to
       lock again, longer than the loss timeout's reset value, so the
       destinations may declare granted cells lost that the port still
       holds. Those cells are dropped as late when they arrive, as they are
       when every bit of PLANE_DOWN is set.
   * - lock regained
     - lane n is chosen again in the cycle after STATUS bit n rises, and its
       first cell is taken at the edge after that.

The first three rows hold as well for a PLANE_DOWN bit that is written in
mid-traffic, with E the edge at which the write takes effect. The receive
side then stops using the lane at that edge.

The lane loses lock when two expected markers in a row are missing, about
5.1 us after the last marker (4097 blocks), so cells sent on a failed plane
before that time are still lost. The frame lock advances only on received
blocks. A lane whose ``rx_valid<n>`` stays low or whose ``rx_clk<n>`` stops
keeps its lock, and AUTO_DOWN never acts on it. The PHY must therefore assert
``rx_rst<n>_n`` when it loses the signal, which clears the lock at once.

A write of PLANE_DOWN takes effect in the cycle after its access, and the lock
can change in the same cycle without any hazard, because the mask is formed
anew in every cycle from both. A core reset clears AUTO_DOWN, so it must be
written again after every core reset. An ``rx_rst<n>_n`` pulse clears lane
n's lock, so with AUTO_DOWN set the plane is down until the lane locks again.
``tx_rst_n`` already keeps every lane out of the choice. AUTO_DOWN does not
act on the restart sequence's wait for the lanes' lock (see Restart).

Resets
------

Each clock domain has its own reset. A reset pulse must last at least four
cycles of the slowest clock, and its clock must run during it. While the
logic behind a port is in reset, the port accepts nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears all core state: queues, cells in the buffers, totals, sequence
       numbers, reorder state and registers. ``ing_pkt_ready`` and
       ``egr_pkt_valid`` are low and ``ctl_ack`` stays low. The transmit lanes
       send markers and bare idle blocks. Received blocks are dropped. The
       restart sequence follows the release.
   * - ``tx_rst_n``
     - Clears the transmit FIFOs and the frame counter. ``tx_data`` is zero
       during the reset. Cells caught in a transmit lane are lost and the peers
       recover them through their loss timers. The core sends no new cells to
       the lanes until the reset ends. After it, the first frame starts with a
       marker. During a restart sequence the reset sends the sequence back to
       its start, and from release 1.5 ``tx_rst_n`` may be released before or
       after ``core_rst_n`` (see Restart).
   * - ``rx_rst<n>_n``
     - Clears lane n's elastic buffer, its frame lock and any partial cell.
       Lane n leaves the aligned set and its blocks are dropped until it locks
       again. The other lanes carry on.

Clock-domain crossings
----------------------

Every crossing goes through a synchronizer. The elastic buffers and transmit
FIFOs use Gray-coded pointers, and their words are qualified by the
synchronized pointer. The control port's address and data are qualified by
the synchronized request.
