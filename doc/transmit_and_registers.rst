Transmit lanes and registers
============================

Transmit lane
-------------

``fip_tx_lane`` turns cells from the cell buffer into the 66-bit block stream
of one fabric plane. Its core side completes each cell header, builds the idle
blocks that carry requests and grants, and writes one block per core cycle
into an asynchronous FIFO of ``TX_FIFO_DEPTH`` (16) blocks. Its ``tx_clk``
side reads the FIFO, inserts the frame marker and bare idle blocks and drives
``tx_data`` from a flip-flop. The four lanes are identical and share the cell
bus, so a cell is taken only by the lane whose ``lane_cell_valid`` bit is set.

The 512-bit cell holds the header in bits 511:448 and payload byte 0 in bits
447:440. Block n of the cell is bits 511-64n down to 448-64n, so the header
is sent first and the payload follows in byte order, as the lane format in
:doc:`interface` requires.

Core side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - operation
   * - input
     - ``input_cell``, ``input_seq``, ``input_full``
     - Takes the cell and its sequence number in the cycle of
       ``cell_valid``, which also enables the clock gate of the register.
   * - transfer
     - ``serial_cell``, ``serial_full``
     - Moves the cell into the serializer register when that register is
       empty or sends its last block in the same cycle. The header is
       completed on the way. ``cell_credit`` pulses in the next cycle.
   * - serialize
     - ``serial_index``
     - Writes one block per cycle into the FIFO while the FIFO is not full,
       header first.
   * - write stage
     - ``u_fifo.pending_data``, ``u_fifo.pending_index``
     - Registers the block next to the FIFO storage, so the 16-way fan-out to
       the entries starts at a flip-flop. The block is stored and the write
       pointer is published in Gray code at the following edge.

Header completion fills in the source, the sequence number from
``cell_seq``, the request and grant fields and the CRC-8 over bits 63:8. The
destination, start, length, end and CRC-16 fields come from the segmenter
unchanged. The request and grant fields, the port's own number and the
restart flag are registered once in the lane (``carried_fields``), so the
CRC-8 starts from local flops. A header therefore carries the fields
presented one or two cycles before its transfer, which is harmless because
totals are running values. ``field_take`` is high in each cycle in which the
lane loads a header into its serializer or writes an idle block while its
FIFO's write side is out of reset, the cycles in which ``carried_fields`` goes
into a block, and the scheduler and the grant unit move their fields on by
it. Blocks that a transmit reset discards from the serializer and the FIFO
were counted as sent, and their values come round again in the rotations. Headers and idle blocks take the source from the
same register, so a SOURCE write reaches both in the same cycle, whenever
the cell was cut. An assertion checks that no cell arrives while the input
register is still full.

The CRC-8 is built as one XOR tree per output bit from masks that are derived
at elaboration from ``crc8_56`` in the package. The bit-serial form of the
package function synthesizes as a chain of a dozen XOR gates, which does not
fit the cycle together with the header field selection.

When the serializer and the input register are both empty, the lane writes an
idle block, but only while its own count of FIFO entries is below two. The
count is the write pointer minus a registered copy of the synchronized read
pointer, so it can only overstate the true fill. A new cell therefore waits
behind two idle blocks at most. On an idle lane about one block in three is an
idle block and the rest are bare idle blocks inserted by the ``tx_clk`` side.

Transmit FIFO
~~~~~~~~~~~~~

``fip_tx_fifo`` holds the storage, both pointers, both Gray launch registers
and both synchronizers, so that layout can place each pointer bus within the
500 ps and 100 ps spread limits of :doc:`specification`, section Crossings.
Pointers count modulo 32 in the reflected Gray code. Each entry has its own
clock gate, enabled by the write stage.

.. list-table::
   :header-rows: 1

   * - bus
     - launch register (core side ``core_clk``, read side ``tx_clk``)
     - first synchronizer stage
   * - write pointer
     - ``u_fifo.write_gray[4:0]`` (``core_clk``)
     - ``u_fifo.u_write_gray_sync.stage[0][4:0]`` (``tx_clk``)
   * - read pointer
     - ``u_fifo.read_gray[4:0]`` (``tx_clk``)
     - ``u_fifo.u_read_gray_sync.stage[0][4:0]`` (``core_clk``)

Each name is relative to ``g_tx_lane[n].u_tx_lane``. Both synchronizers have
two stages. The write Gray pointer is published one cycle after the binary
pointer moves, in the edge that stores the block, so a block is never visible
before it is stored. The binary read pointer keeps only its four index bits
(``read_index``) and takes its top bit from ``read_gray[4]``, which is the
same bit. A separate copy would be merged by synthesis and the launch flop
would lose its name.

A FIFO word is 65 bits. The two sync bits of a block are always
complementary, so only bit 64 is stored, set for a data block, and the
``tx_clk`` side rebuilds the sync header from it.

The core side decides that the FIFO is full straight from the synchronizer
output, in Gray code. Two pointers 16 apart differ in exactly their two top
Gray bits. The ``tx_clk`` side converts the synchronized write pointer to
binary without a further register. Both choices keep the pointer loop short
enough for back-to-back cells (see Throughput).

The FIFO words cross into ``tx_clk`` unsynchronized. They are read only at
entries that the synchronized write pointer has passed, and a word is stored
in the same edge that launches its pointer, at least two ``tx_clk`` edges
before the synchronizer output shows it. The paths from
``u_fifo.g_entry[*].word`` to ``tx_data``, ``choose_fifo`` and ``cell_left``
therefore need a maximum delay of one ``tx_clk`` period at most.

Transmit clock side
~~~~~~~~~~~~~~~~~~~

A frame counter (``slot``, 11 bits) runs from the release of ``tx_reset_n``
and is not touched by the core reset. All four lanes leave reset in the same
``tx_clk`` cycle, so their markers fall in the same slot. The block for each
slot is chosen one cycle ahead and registered (``choose_marker``,
``choose_fifo``), so the output multiplexer is steered by flops alone. The
choice looks at the FIFO as it will be after the current cycle's read.

.. list-table::
   :header-rows: 1

   * - priority
     - condition
     - block sent
   * - 1
     - slot 0
     - frame marker
   * - 2
     - a cell is in progress
     - next block of the cell
   * - 3
     - head is a data block, at least 8 blocks visible, slot 1 to 2040
     - first block of the cell
   * - 4
     - head is a control block, at least 1 block visible
     - the idle block
   * - 5
     - otherwise
     - bare idle block

The head of the FIFO is always the first block of a cell or an idle block,
because the core side writes the eight blocks of a cell without anything in
between. A cell started at slot 2040 or earlier ends by slot 2047, so no cell
spans a marker and a lane carries at most 255 cells a frame.

Throughput
~~~~~~~~~~

A lane must carry up to 255 cells in a frame of 2048 blocks, one cell per 9.98
ns, and the four lanes together one cell per 4.5 core cycles. The serializer
register is what allows the single-lane rate. With the input register alone,
the credit for the next cell could be returned only after the eighth block of
the previous one was written. Each cell would then take eight write cycles
plus the whole credit round trip, about 15 core cycles. With the second
register the input register is free again once its cell is transferred, and
the round trip runs while the previous cell is serialized.

Let D be the number of core cycles from the ``cell_credit`` pulse to the
``lane_cell_valid`` of the next cell for that lane. Transfers are then at
least D + 2 cycles apart. Line rate needs D + 2 cycles to stay within 9.98 ns,
so D must be 7 or less.

With 16 entries, the slot freed by the last block of one cell is written by
the last block of the cell two behind it. That block must be visible when the
first block of its cell is chosen, seven ``tx_clk`` cycles (8.69 ns) after the
slot was freed. The loop takes 3 to 4 core cycles for the read pointer
synchronizer, the full decision and the write stage, and then 1.24 to 2.48 ns
for the write pointer synchronizer. The total is 4.2 to 6.5 ns, which leaves
2.2 ns to spare.

.. list-table::
   :header-rows: 1

   * - simulated case
     - result
   * - four lanes at full load, D from 2 to 7
     - 255 cells a frame on every lane
   * - one lane alone, D from 2 to 7
     - 255 cells a frame, no gap between cells after the first
   * - one lane alone, D = 8
     - 254 cells a frame
   * - one lane alone, ``tx_clk`` period 1.000 to 1.242 ns
     - 255 cells a frame

Latency
~~~~~~~

An idle lane sends the header of a cell 11 core cycles after the edge at
which ``lane_cell_valid`` rises, 10 after the edge at which the input
register takes it, plus two ``tx_clk`` cycles of synchronizer and one of
choice. That is 14.7 to 16.0 ns from the rise of ``lane_cell_valid`` at
1.242 ns per block. The first cycle is the input register and the second the
transfer. Eight write cycles follow, then the
write stage and the storage edge. A cell that becomes ready after slot 2040,
or behind a marker or queued idle blocks, waits for the next slot that fits.

Resets
~~~~~~

The FIFO is cleared when either domain is in reset. Each side holds its pointer
at zero while its own reset or the synchronized reset of the other side is
active.

.. list-table::
   :header-rows: 1

   * - reset seen
     - core side
     - ``tx_clk`` side
   * - core (``core_reset_n``, ``core_reset_tx_n``)
     - All state cleared. ``lane_up`` and ``cell_credit`` low.
     - Markers and bare idle blocks only. A cell being sent is cut short and
       the receiver discards it.
   * - transmit (``tx_reset_core_n``, ``tx_reset_n``)
     - ``lane_up`` low. Cells already in the lane or still arriving pass
       through the input register and are dropped, and each one returns its
       credit, so the scheduler's count stays right. A partly written cell is
       lost.
     - ``tx_data`` is zero and the frame counter is held. The first block
       after the release is a marker.

The far side always sees a reset before the pointer of the reset side jumps
to zero, as stated in :doc:`specification`. The jump is not a Gray step, so a
pointer value that is synchronized during it is not trusted. Each side
therefore ignores the other side's pointer while either reset is active.
With three-stage reset synchronizers and the minimum reset pulse of four
``tx_clk`` cycles, the pointer synchronizers have settled at zero before
either side runs again.

The core side is also held by ``tx_enable`` from ``fip_restart``, which is
low until the restart sequence starts, for one cycle after a SOURCE write
during the sequence, and during a transmit reset. While it is low,
``lane_up`` is low, no idle block is written and cells that arrive are
dropped with their credit, as in a transmit reset. A cell already in the
serializer is written to its end, so the FIFO never holds part of a cell.
``tx_enable`` clears nothing, because the ``tx_clk`` side does not see it.
The FIFO drains, and once it is empty the lane sends markers and bare idle
blocks. Only the two resets clear the FIFO, and both sides see each of them.

Size
~~~~

The 36 header bits of the input register that header completion overwrites
are never read, so synthesis drops them.

.. list-table::
   :header-rows: 1

   * - part
     - flip-flops per lane
   * - input register with sequence number
     - 482
   * - serializer register
     - 512
   * - FIFO storage, 16 words of 65 bits
     - 1040
   * - write stage
     - 70
   * - output register
     - 66
   * - pointers and synchronizers
     - 44
   * - carried fields
     - 23
   * - frame counter, block choice and control
     - 23
   * - total
     - 2260

Registers
---------

``fip_registers`` holds the control port and the registers listed in
:doc:`interface`, section Control port.

Access
~~~~~~

``ctl_req`` passes a two-stage ``fip_sync`` into ``core_clk``. In the first
cycle in which the synchronized request is high and no access has been done
for it, the access takes place. ``ctl_addr``, ``ctl_write`` and ``ctl_wdata``
are read only in that cycle. They have been stable since before ``ctl_req``
rose, so they are qualified by the synchronized request and need no
synchronizer. A read loads ``ctl_rdata`` in that cycle, and ``ctl_ack`` rises
one cycle later, so the read data has settled before the acknowledge. When
the synchronized request falls, ``ctl_ack`` falls in the next cycle.

.. list-table::
   :header-rows: 1

   * - event
     - core cycles after the ``ctl_req`` edge
   * - ``ctl_rdata`` loaded
     - 2 to 3
   * - ``ctl_ack`` rises
     - 3 to 4
   * - ``ctl_ack`` falls
     - 2 to 3

``ctl_rdata`` keeps the value of the last read until the next read. A write
leaves it unchanged. ``ctl_ack`` is cleared by the core reset and stays low
during it. A request that is held through a reset is served after the
release.

Counters
~~~~~~~~

The error and event pulses are registered once at the input of the unit,
because they come from the receive lanes, the deskew and the reorder units
across the block. Counting starts one cycle after a pulse, which cannot be
seen at the ports. A write to a counter's address clears it in the access
cycle. A pulse that is counted in the same cycle is lost, as
:doc:`interface` requires. ALIGN_LOSSES adds the number of lanes that left the
aligned set in one cycle, up to four, and stops at all ones. The lane error
registers clear both their CRC-8 and CRC-16 halves on a write.

The configuration registers, the counters and ``ctl_rdata`` change only in an
access cycle or a cycle with a registered event pulse, so they share one
clock gate that opens in those cycles and during reset. The handshake and
the event registers stay on the free clock.
