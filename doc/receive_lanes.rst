Receive lanes
=============

The receive path takes the four lanes from their pins to one cell and one
header event per core cycle. Each lane has its own ``fip_rx_lane``, which
registers the blocks in ``rx_clk<n>``, carries them into ``core_clk`` through
an elastic buffer and keeps the frame lock. ``fip_deskew`` holds the lanes
that are aligned at their frame markers and lets them go on together. Each
lane then has its own ``fip_rx_cell``, which assembles cells and checks their
CRCs, and ``fip_cell_merge`` takes the cells and header events of the four
lanes in turn. The signals between the units are defined in
:doc:`microarchitecture` and the lane format in :doc:`interface`. Cycle counts
on this page are core cycles unless a lane clock is named.

.. list-table:: Latency of the last block of a cell, with the lanes aligned
   :header-rows: 1

   * - stage
     - registers
     - cycles
   * - input register and elastic write
     - ``input_data``, then the entry and the write pointer
     - 2.5 (two ``rx_clk`` cycles)
   * - pointer synchronizer, phase included
     - ``u_write_pointer_sync``
     - 3 at most
   * - elastic read
     - ``read_data``
     - 1
   * - deskew store
     - ``out_data``
     - 1
   * - cell assembly and CRC result
     - ``cell_valid``
     - 1
   * - merge, three cells of other lanes ahead
     - ``out_cell_data``
     - 1 to 4
   * - total
     -
     - 12.5 at most

Receive lane
------------

Write side
~~~~~~~~~~

``rx_data`` and ``rx_valid`` are registered in ``rx_clk`` with no logic in
front of the register. In the next cycle the block is written into the
elastic buffer together with a marker flag, which is set when the block is a
control block of type ``0x4B`` whose bits 55:0 hold the marker pattern. The
flag makes each entry 67 bits wide and spares the core side a 58-bit compare.
A block is written only when ``rx_valid`` was high.

Elastic buffer
~~~~~~~~~~~~~~

``fip_elastic_buffer`` holds ``ELASTIC_DEPTH`` entries, the write pointer and
its synchronizer into ``core_clk``, the read pointer and its synchronizer into
``rx_clk``, and the read data register. Keeping them in one small module lets
the layout place the storage, the launch registers and the first synchronizer
stages together. Each entry has its own clock gate.

The core side reads one word in every cycle in which the synchronized write
pointer differs from its read pointer, so the buffer is never more than a few
words full. Its depth covers the round trip of the two pointers and nothing
else. The write side compares its pointer with the synchronized read pointer
and drops a block when the buffer is full. This never happens while both
clocks run. With 500 ps on each pointer bus and both synchronizers at their
latest phase, a freed entry is seen on the write side six ``rx_clk`` cycles
after its block was written, so the write side sees at most five entries in
use before a write, one less than the smallest depth. Simulation without wire
delays showed at most four.

.. list-table:: Gray pointer buses of lane n, under ``g_rx_lane[n].u_rx_lane.u_elastic_buffer``
   :header-rows: 1

   * - pointer
     - launch register
     - first synchronizer stage
   * - write, ``rx_clk<n>`` to ``core_clk``
     - ``u_write_pointer.gray``
     - ``u_write_pointer_sync.stage[0]``
   * - read, ``core_clk`` to ``rx_clk<n>``
     - ``u_read_pointer.gray``
     - ``u_read_pointer_sync.stage[0]``

Both buses are ``$clog2(ELASTIC_DEPTH) + 1`` bits wide and go from the launch
register straight to the synchronizer. The compare logic on each side reads
the same register.

``fip_gray_counter`` keeps each pointer as an index and a lap bit, so it
counts modulo 2 x ``ELASTIC_DEPTH``. Its code takes the first
``ELASTIC_DEPTH`` words of the reflected Gray code of ``2**(INDEX_BITS+1)``
words on the first lap and the last ``ELASTIC_DEPTH`` words on the second.
The two halves mirror each other, so every step, the wrap included, changes
one bit for every depth from 6 to 12, and the top bit of the code is the lap.
The write side decodes the synchronized read pointer back to an index for the
full check.

Resets
~~~~~~

The write side is held in reset while ``rx_reset_n`` or ``core_reset_rx_n`` is
low, and the read side while ``core_reset_n`` or ``rx_reset_core_n`` is low.
Both pointers are then held at zero, blocks are dropped and ``word_valid``
stays low. The frame lock is part of the read side, so a lane reset and a core
reset both clear it. A reset reaches the far side's synchronizer before the
zeroed pointer does, so the far side always stops first and never reads a
jump of the pointer.

Frame lock
~~~~~~~~~~

The core side counts the blocks that it reads. ``frame_count`` is the position
of the last block after the reference, which is the last accepted marker or
the slot where a missing marker was expected. A marker is in the window when
it falls 2047 to 2049 blocks after the reference.

.. list-table:: Lock states
   :header-rows: 1

   * - state
     - event
     - next state
   * - no reference
     - any marker
     - reference at that marker
   * - reference, not locked
     - marker in the window
     - locked, reference at that marker
   * - reference, not locked
     - marker outside the window
     - reference at that marker
   * - locked
     - marker in the window
     - locked, reference at that marker, miss count cleared
   * - locked
     - block 2049 after the reference is no marker, first miss
     - locked, reference moved on by 2048
   * - locked
     - block 2049 after the reference is no marker, second miss in a row
     - no reference

A marker outside the window is passed on as an ordinary control block while
the lane is locked. ``word_marker`` is set only for a marker in the window,
the one that locks the lane included, so a marker at a wrong place never
holds the lane in the deskew. ``locked`` rises in the cycle after that marker.

Deskew
------

Aligned operation
~~~~~~~~~~~~~~~~~

``fip_deskew`` has a store of ``ELASTIC_DEPTH``/2 + 2 words for each lane
(five at the built depth of 6) and an output register. The lanes in the aligned
set move in lockstep. Their words are popped in a cycle in which each of them
has a word, either at the head of its store or arriving from the elastic
buffer, and a lane whose store is empty passes the arriving word straight to
the output register. The latest lane therefore sees one cycle of latency, and
an earlier lane keeps about as many words in its store as it is ahead.

Markers are not stored. A marker is kept as a flag on the word that follows
it, or as ``marker_tail`` until that word arrives, so that the whole store is
left for the words behind a held marker. Markers are never delivered to
``fip_rx_cell``, which needs only the idle blocks for its framing.

A lane waits when its marker is at the head. The waiting lanes are released
together in the cycle in which every lane that is locked and up waits, and
their next words are popped together once each has one. A lane of the set
whose frame is a block longer than the others pops that block alone while the
others wait.

Window
~~~~~~

The store bounds the wait. The earliest lane can hold
``ELASTIC_DEPTH``/2 + 2 words behind its marker. Markers that arrive within
``ELASTIC_DEPTH``/2 words of each other with one more of frame-length jitter
fill at most ``ELASTIC_DEPTH``/2 + 1 of them, and the last word covers the
phase of the two synchronizers, which can move one lane's words by up to a
core cycle against another's. A marker that arrives later than that is out of
the window. Because the crossing blurs arrival by a core cycle, a lane
``ELASTIC_DEPTH``/2 + 1 words behind the others is still held in most frames.
It is dropped in frames where its marker arrives more than the store holds.

.. list-table:: Release and membership
   :header-rows: 1

   * - event
     - action
   * - every lane that is locked and up waits, has been released alone
       since the last release, or is silent
     - all waiting lanes are released together. Waiting lanes outside the set
       join it, unless the store of a waiting lane will be full after the
       cycle (full, or one word short with a word arriving). The set then
       waits for them at the next marker.
   * - a word arrives for a waiting member whose store is full
     - all waiting lanes are released together. Members that do not wait
       leave the set, and lanes outside it stay out.
   * - a word arrives for a waiting lane whose store is full, while the set
       has no member
     - all waiting lanes are released together, and those that hold words
       form the set
   * - a word arrives for a waiting lane outside the set whose store is full,
       while the set has members
     - that lane alone is released and stays out. If a member waits at its
       marker in that cycle, the set does not wait for the lane again until
       the next release. Otherwise the lane is behind the last release, and
       the set waits for it at the next marker.
   * - a word arrives for a member whose store is full while other members
       have no word
     - the members without a word leave the set, and the others pop together
   * - the store of a member whose marker arrived ``ELASTIC_DEPTH``/2 + 1
       words ago will be full after the cycle
     - the members without a word that have not reached their marker leave
       the set, and the others pop together. Such a marker is more than
       ``ELASTIC_DEPTH``/2 + 1 words late, and a member with a longer frame
       must pop its last words before the full store forces the release.
   * - a word arrives for a waiting lane outside the set whose store is full,
       and the same lane was released alone before with no release since
     - the lanes that are locked and up but hold no word and are not at a
       marker are silent until a block arrives for them. Members among them
       leave the set.
   * - a member is no longer locked or its plane is marked down
     - it leaves the set at once

``lane_dropped`` pulses once for every lane that leaves the set, for any of
these reasons, and ``lane_aligned`` shows the set. A lane outside the set
passes its words without lockstep, except that a lane that is locked and up
waits at its marker for as long as its store allows, which is how it joins.
In every case a word that would overflow a store is popped instead, so no
word is lost. A lane that is not locked or whose plane is down never waits
and loses its markers as well. Its words still pass, and ``fip_rx_cell``
ignores them.

A lane that is locked and up but whose marker is missing, in or out of the
set, costs the members one wait of up to the store depth in that frame. They
deliver their words afterwards at one word a cycle until they are back in step
with the latest lane. A member whose marker is missing leaves in that frame
when other members wait at their markers. When it is the only member, no
member reaches a marker, and it leaves one frame later, when a lane outside
the set runs out of store at its marker for the second time.

Timing
~~~~~~

The pop decision spans the four lanes and sets every store in the same
cycle. Both outcomes of the release are worked out side by side and the
release picks one, the flag of the head word is held in ``head_flag`` rather
than read from the store, and the output multiplexer is driven by copies of
``empty`` and ``read_index`` (``from_input`` and ``head_select``).

Cell assembly
-------------

``fip_rx_cell`` counts the data blocks after the last control block. The first
is a cell header and the next seven carry the payload. Data blocks after
``lane_enable`` rises or after an invalid block are ignored until the next
control block, so that assembly starts only at a cell boundary.
``lane_enable`` is the lane's frame lock. While it is low the unit is held in
reset and a partial cell is lost.

The lane's PLANE_DOWN bit does not touch the framing, which runs on while the
bit is set. In that time no header or idle block gives an event, no cell is
delivered and no error is counted. A cell with any block that arrives while
the bit is set is dropped without an error count, also when its last blocks
arrive after the bit is cleared. Every cell whose blocks all arrive after
the clear is used, and so are the fields of every header and idle block that
arrives after it. The bit is applied to each block in the cycle in which the
block reaches ``fip_rx_cell``, which is after the elastic buffer and the
deskew (the first four rows of the latency table above, plus any wait in the
deskew store).

The header's CRC-8 is checked in the cycle in which the header arrives. When
it passes, the request, grant and source fields go out as an event in the next
cycle, whether or not the payload later passes. An idle block whose CRC-8
passes gives an event with its restart flag. Bare idle blocks, markers and
other control types give nothing.

The CRC-16 is computed over the payload as it arrives, 64 bits per block. The
register ``crc16_shifted`` holds the running value already shifted through the
next 64 bits, so the last block adds only its own term before the compare.
Both CRCs are built as XOR masks over their inputs, which synthesis turns into
balanced trees. ``cell_valid`` is set in the cycle after the eighth block when
both CRCs pass.

The merge may take a cell up to three cycles after ``cell_valid`` while the
first words of the next cell arrive. Blocks 0 to 2 of a cell therefore wait in
three staging registers and enter ``cell_data`` together with block 3, so that
``cell_data`` holds for four cycles after ``cell_valid``. The cell register
has five clock gates and the staging registers three.

.. list-table:: Errors
   :header-rows: 1

   * - block
     - pulse
   * - cell header whose CRC-8 fails
     - ``crc8_error``. The seven blocks after it are skipped.
   * - idle block whose CRC-8 fails
     - ``crc8_error``
   * - control block inside a cell whose header passed
     - ``crc8_error`` (a broken cell)
   * - block with sync header ``00`` or ``11``
     - ``crc8_error``, once, also when it breaks a cell
   * - eighth block of a cell whose header passed and whose CRC-16 fails
     - ``crc16_error``

Merge
-----

``fip_cell_merge`` keeps one pending flag per lane. A lane requests in the
cycle of its ``cell_valid`` and stays pending until it is taken, and the grant
goes round-robin from the lane after the last one taken. The chosen cell is
registered, so a cell leaves one cycle after ``cell_valid`` when no other lane
is ahead of it and four cycles after when three are. The cells themselves stay
in the lanes' cell registers, which hold for those four cycles, so the merge
needs no copy of them. The output register has a clock gate that opens only in
cycles that take a cell.

Header events are merged the same way, one per cycle. Each lane has one
waiting event. A newer event of the lane replaces it, whatever its source,
and an event that arrives in the cycle in which its lane is taken goes out at
once. Four idle lanes bring about 3.2 events a cycle, so most of them are
dropped here. A dropped event loses nothing for good, because the totals
are running values and every sender repeats its fields: the request field
rotates, and the grant field rotates over every source with granted cells not
yet read (:doc:`interface`). A source's total that is replaced waits for its
next repeat, so the delay that the merge adds depends on how often the
senders repeat.

Decisions beyond the unit contract
----------------------------------

* ``fip_cell_merge`` has a ``test_enable`` input, tied to ``scan_en`` in
  ``fip_port``, for the clock gate of its 512-bit output register.
* The deskew removes the frame markers from the lane streams.
* ``lane_dropped`` pulses for every lane that leaves the aligned set,
  including a lane that loses lock or whose plane is marked down.
* A member that falls behind the earliest by more than the store holds
  leaves the set, so that no word is lost and the others stay in step. A
  member whose words stop, such as one whose ``rx_clk<n>`` has stopped,
  leaves in the same way.
* ``crc8_error`` also counts broken cells and invalid blocks, which together
  with CRC-8 failures make up the low half of LANE_ERRORS.
* Events of a header are given as soon as its CRC-8 passes, also for a cell
  that later fails its CRC-16 or breaks.

Verification
------------

Each unit was checked with its own testbench in simulation, with four-phase
lane clocks of random phase and offsets of up to 100 ppm, and with a
synchronizer model that takes or misses a change within 150 ps of the clock
edge at random.

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - elastic buffer at depths 3 to 12 with a reader slower than the writer:
       every step of the Gray code changes one bit, 2 x depth codes, words read
       in order, the decoded read pointer equal to the reader's own
     - passed
   * - four lanes and the deskew at depths 6, 8 and 12 with ``ELASTIC_DEPTH``/2
       words of skew, 40 frames, six seeds each: every word delivered in
       order, lanes aligned, aligned words popped in the same cycle
     - passed, up to 7.24 ns from the launch edge of the latest lane's block
       to the deskew output
   * - the deskew alone at depths 6 and 12, four lanes at 0.8 word a cycle
       with one block of frame-length jitter, ten seeds of 40 frames each, one
       lane ``ELASTIC_DEPTH``/2 + 1 words late
     - no word lost, members popped at the same word of the frame. Without
       jitter the lane stays in the set. With it, the lane leaves at markers
       ``ELASTIC_DEPTH``/2 + 2 words late and rejoins at the next marker in
       the window.
   * - the same, ``ELASTIC_DEPTH``/2 + 2 words late
     - no word lost. Without jitter the lane never joins. With it, the lane
       joins at markers in the window and leaves at the others.
   * - the same, one lane drifting 0.25 to 1 word a frame later up to 14
       words, with and without jitter
     - no word lost, members popped at the same word of the frame. Only the
       drifting lane left the set, once, or twice where the jitter put one
       more of its markers back in the window.
   * - the same, a member whose lane clock stops, among other members and as
       the only member with the others 10 words later
     - the lane leaves once, in the frame of its first missing marker among
       other members and one frame later as the only member. The other lanes
       form the set.
   * - one corrupted marker, two in a row, a lane reset and a plane marked
       down for a frame
     - no word lost on any lane, one drop, lock lost only after two missing
       markers, the lane back in the set afterwards
   * - four cell lanes and the merge at 100, 80 and 20 percent load with
       corrupted headers, payloads and idle blocks, broken cells and invalid
       blocks
     - every good cell delivered once and in order per lane, error counts
       exact, events in order per lane, at most 5 cycles from the last block
       at ``fip_rx_cell`` to ``out_cell_valid``
   * - ``lane_enable`` dropped inside a cell
     - the cell is lost without an error, assembly resumes after the next
       control block
