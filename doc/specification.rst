Specification
=============

``fip_port`` is one port of the fabric interface chip of a modular router line
card. The chip has four such ports, one for each 100 Gb/s of line traffic. On
the ingress side the port takes packets from the traffic manager, cuts them
into 64-byte cells, holds them in 16 virtual output queues and sends them,
against grants from their destinations, over four 53.125 Gb/s lanes, one to
each fabric plane. On the egress side it receives cells on four lanes, each in
its own recovered clock, aligns the lanes on their frame markers, puts each
source's cells back in sequence and reassembles the packets. The block is
implemented flat in ASAP7 at 1.0 GHz with eight SRAM macros.

What is seen at the ports and registers is specified in :doc:`interface`. This
page gives the structure, clocking, sizes and budgets behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - SDC period
     - registers
   * - ``core_clk``
     - chip PLL, 1000 MHz
     - 1.000 ns
     - everything not listed below, and the write side of the transmit FIFOs
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY recovered clock of each lane, 804.92 MHz
     - 1.242 ns
     - input register and write side of that lane's elastic buffer
   * - ``tx_clk``
     - PHY transmit PLL, 804.92 MHz
     - 1.242 ns
     - read side of the four transmit FIFOs, frame counter and output
       registers

The lane period of 1.242 ns is that of 804.92 MHz raised by 290 ppm, which
covers the +100 ppm offset between planes with margin. All six clocks are
asynchronous to each other. Every crossing is bounded by a maximum delay
without clock latency and has no hold check. No clock groups are used. In the
``shift`` mode the chip drives its 100 MHz test clock on all six clock ports,
so every register is on ``scan_clk``.

Each domain has an active-low reset input and its own reset synchronizer.
The kit has no scan flip-flop with an asynchronous clear, so every register
uses a synchronized reset synchronously and a reset needs its clock running.
The one exception is the control port's acknowledge, an asynchronous output
that must stay low from the start of a core reset, also from an unknown
power-up state. It takes its reset from a synchronizer of its own whose
three stages are the kit's flip-flop with asynchronous set and clear, so that
its output asserts at once and releases on the third edge. Those three
flip-flops have no scan twin and stay off the scan chains. A FIFO
between two domains is cleared when either side is reset. Each side
synchronizes both resets and holds its pointer at zero while either is
active. The raw reset reaches the far side's synchronizer before the zeroed
pointer does, so the far side stops first.

Both modes use full scan and clock gating. Clock gates are ICGs behind the
``fip_clock_gate`` wrapper, with the test enable on ``scan_en``. Each SRAM
wrapper gates its macro's clock with the macro's access enable, so an SRAM
is clocked only in the cycles that read or write it. Eight chains
are stitched by location after the first global placement. A chain that
passes from one clock tree to another does so through a lockup latch, and no
chain ends on a synchronizer's first stage.

Data flow
---------

.. list-table:: Ingress
   :header-rows: 1

   * - unit
     - function
   * - ``fip_segmenter``
     - Cuts the 128-bit packet stream into cells of 56 payload bytes,
       realigned in 8-byte steps, and computes the payload CRC-16.
   * - ``fip_queue_manager``
     - Keeps 16 virtual output queues as linked lists over 512 cells. Head,
       tail and length are in flip-flops. The next pointers and the free list
       are in two 256x32 SRAMs, one for each half of the cell addresses.
   * - ``fip_cell_buffer``
     - Four 256x256 SRAMs as two banks of 512-bit words. Cell address bit 8
       selects the bank.
   * - ``fip_scheduler``
     - Requests, grant credit and dequeue per destination, sequence numbers
       assigned at dequeue, and the spray over the lanes.
   * - ``fip_tx_lane`` (four)
     - Header completion, idle blocks, the transmit FIFO into ``tx_clk``,
       frame markers and the output register.

.. list-table:: Egress
   :header-rows: 1

   * - unit
     - function
   * - ``fip_rx_lane`` (four)
     - Input register and elastic buffer in ``rx_clk<n>``, read side and frame
       lock in ``core_clk``.
   * - ``fip_deskew``
     - A store per lane that holds the aligned lanes at their markers until
       all have arrived, bounded by the store depth.
   * - ``fip_rx_cell`` (four)
     - Cell assembly to 512 bits, CRC-8 and CRC-16 checks, and the request,
       grant and restart fields of each block whose CRC-8 passes.
   * - ``fip_cell_merge``
     - One cell and one header event per cycle, round-robin over the lanes.
   * - ``fip_reorder``
     - Per-source reorder state and the one-cycle update, loss timers and the
       in-order read.
   * - ``fip_reorder_buffer``
     - Two 256x256 SRAMs as one 512-bit word per slot, addressed by source
       and sequence number modulo 16.
   * - ``fip_grant``
     - Per-source request and grant totals and the grant decision.
   * - ``fip_reassembler``
     - Strips headers and packs each source's payload into the 128-bit egress
       stream, interleaving sources at cell boundaries.

``fip_registers`` holds the control port and the registers, and
``fip_restart`` times the restart sequence after a core reset. The unit
boundaries are given in :doc:`microarchitecture`.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - lane block time
     - 1.242 ns
     - 1 / 804.92 MHz
   * - frame
     - 2544 ns
     - 2048 blocks
   * - cells per lane and frame
     - 255
     - 2047 slots after the marker, 8 blocks a cell
   * - lane cell time
     - 9.98 ns
     - 2544 ns / 255, marker included
   * - lane capacity, four lanes
     - one cell per 2.49 core cycles
     - 9.98 ns / 4
   * - lane capacity, one plane down
     - one cell per 3.33 core cycles
     - 9.98 ns / 3
   * - required rate
     - one cell per 4.5 core cycles
     - 56 bytes x 8 / 4.5 ns = 99.6 Gb/s
   * - ingress stream
     - 3.5 beats per full cell
     - 56 bytes / 16 bytes a beat
   * - egress stream
     - 3.5 beats per full cell, 4 for a one-cell packet
     - a cell that ends mid-beat keeps its last 8 bytes for the next
   * - cell buffer
     - 512 cells
     - 28 KB of payload, 2.3 us of traffic at the required rate
   * - reorder window
     - 16 slots per source
     - direct-mapped by sequence number modulo 16
   * - cells requested and not granted
     - at most 15 per destination
     - a total modulo 32 is then never more than 15 away from the receiver's
       copy, and 16 to 31 marks an old total
   * - cells granted and not read
     - at most 15 per source
     - the same bound for grant totals, inside the 16-slot window
   * - sequence number
     - 6 bits
     - four times the window
   * - transmit FIFO
     - 16 blocks, pointers modulo 32
     - a lane starts a cell only when all eight blocks are in the FIFO, and
       the next cell must fill while one is sent
   * - elastic buffer
     - ``ELASTIC_DEPTH`` blocks, 6 to 12
     - covers the pointer round trip, since the core drains it every cycle
   * - deskew store
     - ``ELASTIC_DEPTH``/2 + 2 words per lane
     - ``ELASTIC_DEPTH``/2 words of skew, one of frame-length jitter and one
       of margin
   * - restart flags
     - 2560 core cycles, 2816 at the 1100 MHz grade
     - one frame of 2544 ns with margin
   * - restart quiet period
     - 1024 core cycles, 1127 at the grade
     - longer than a fabric round trip
   * - restart wait for the lanes' lock
     - until cycle 6656 at the latest, 6912 at the grade
     - covers a relock of two frames (5.09 us) after a core reset, with
       1.5 us of margin at 1.0 GHz and 1.2 us at the grade

A pointer of the elastic buffer counts modulo 2 x ``ELASTIC_DEPTH`` in a cyclic
Gray code, which exists for every even length, so every depth from 6 to 12 is
legal.

Crossings
---------

There are 16 Gray pointer buses: the write and read pointers of the four
elastic buffers and of the four transmit FIFOs. Each bus must reach its first
synchronizer stage within 500 ps of launch, with at most 100 ps between its
bits, at the slow and the fast corner. The launch register, the synchronizer
and the storage of each FIFO are therefore kept in one small module and placed
together. FIFO words are qualified by the synchronized pointer. The control
port's address and data are qualified by the synchronized request. The resets
reach only their synchronizer chains.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - contents
   * - ``u_cell_buffer``
     - ``fakeram7_256x256``
     - 4
     - ingress cells, two banks of two
   * - ``u_queue_manager``
     - ``fakeram7_256x32``
     - 2
     - next pointers and free list
   * - ``u_reorder_buffer``
     - ``fakeram7_256x256``
     - 2
     - egress reorder slots

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``fip_sram_256x256``, ``fip_sram_256x32``, ``fip_clock_gate``, ``fip_sync``,
``fip_reset_sync``). The SRAM wrappers contain a clock gate whose enable is
the macro's own chip enable (``ce_in``). The macro's view charges its clock
energy on every edge, whatever ``ce_in`` is, so the gate removes that energy
in idle cycles. A macro keeps its contents in a cycle with ``ce_in`` low, and
every reader samples the read data only in the cycle after an access, so the
gate changes no function. The read data now hold until the next access,
where with an ungated clock they could change on an idle edge. The saving
rests on the macro's typical-only view and is an estimate. The kit's SRAM simulation models OR a write into the old
word, so the project simulates each macro with its own behavioural model. The
SRAMs have a typical-corner timing view only. At the slow corner their delays
and checks are derated late by 45%, the kit's own slow-to-typical ratio for a
flip-flop's clock-to-output, and by 10% at the other corners. Every figure
that rests on them is an estimate.

Latency
-------

An in-sequence cell, with the lanes aligned and no skew between them, the
egress stream free and no earlier cell held in the reassembler, must take at
most 18 core cycles from the ``rx_clk<n>`` edge that launches its last block
onto the receive lane pins to the ``core_clk`` edge that launches its first
beat onto the egress port. Skew between the lanes of the aligned set adds to
it. Cells that end on all
four lanes in one cycle are merged one per cycle, so the last waits three
cycles. Such a cell is forwarded from the reorder update straight to the
reassembler, without the reorder buffer write and read.

.. list-table::
   :header-rows: 1

   * - stage
     - budget, core cycles
   * - input register and elastic write (two ``rx_clk`` cycles)
     - 2.5
   * - pointer synchronizer, including phase
     - 3
   * - elastic read
     - 1
   * - deskew store
     - 1
   * - cell assembly and CRC result
     - 1
   * - merge, including three cycles behind the other lanes
     - 4
   * - reorder update
     - 1
   * - forward to the reassembler
     - 1
   * - output register
     - 1
   * - total
     - 15.5

The receive path from the pins to the deskew output measured at most 7.24 ns
in the lane simulations, against 7.5 cycles budgeted. The ``latency`` run of
the testbench measures the whole path (see the README for the figure).

Request and grant loop
----------------------

A source's window of 15 granted cells bounds one flow. The loop runs from a
grant decision at the destination, through its transmit lane and the fabric,
to the source's scheduler, cell buffer and transmit lane, through the fabric
again, and to the destination's reorder update. One source alone reaches one
cell per 4.5 cycles only if this loop is shorter than 15 x 4.5 = 67.5 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - grant decision to grant field
     - 1
   * - grant field to the block on ``tx_data`` (idle block, two blocks queued)
     - 10
   * - block at the source's pins to its scheduler (receive path and merge)
     - 9
   * - grant to dequeue, dequeue to the lane (cell buffer read)
     - 6
   * - cell taken by the lane to its last block on ``tx_data``
     - 24
   * - last block at the destination's pins to the reorder update
     - 12
   * - read out and window freed
     - 2
   * - total inside the two ports
     - 64

That leaves about 3.5 cycles for the two fabric traversals together, so one
source alone runs close to, but not at, the full rate on any real fabric. With
two sources sending to one destination each needs only one cell per 9 cycles,
and the loop may then take 135 cycles, which leaves 71 cycles for the fabric.
The stage figures come from the unit simulations. The ``single`` run of the
testbench measures one flow through a fabric of 4 ns each way.

Size
----

``ELASTIC_DEPTH`` was set after the first synthesis of the whole design to
come nearest the planned 52,000 cells. Every accepted depth gives more, so the
port is built at the smallest, 6, and the planned size is corrected to about
65,000 cells. No logic was added or removed to move the count.

.. list-table:: Synthesis of one snapshot of the RTL
   :header-rows: 1

   * - ``ELASTIC_DEPTH``
     - cells
     - registers
     - skew absorbed
   * - 6
     - 64,889
     - 24,088
     - 3 words
   * - 8
     - 66,372
     - 24,892
     - 4 words
   * - 10
     - 67,770
     - 25,728
     - 5 words
   * - 12
     - 69,303
     - 26,536
     - 6 words

The RVT XOR2 and XNOR2 cells were later barred because their views differ
between corners, and depth 6 then synthesizes to 64,730 cells.

The four transmit lanes hold about 17,000 cells, a quarter of the port, most
of it in their two 512-bit cell registers and the 16-block FIFOs. At depth 6
the standard cells with taps take 13,294 um2 at global placement and the
macros 17,460 um2. At 53% utilization and about 2:1 that gives a core of
339 by 170 um, as :doc:`floorplan` derives.
