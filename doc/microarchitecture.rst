Unit interfaces
===============

The port is built from the units below, all instantiated in ``fip_port``. Every
signal in this section is in ``core_clk`` unless its unit says otherwise. A
pulse is high for one core cycle. Valid/ready pairs transfer in a cycle in
which both are high, and the sender holds its data until then.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - meaning
   * - ``segment_valid``, ``segment_ready``, ``segment_dest``, ``segment_cell``
     - ``fip_segmenter``
     - ``fip_queue_manager``, ``fip_cell_buffer``
     - A complete cell. The header holds destination, start, length, end and
       the payload CRC-16. Source, sequence number, request, grant and CRC-8
       are zero and are filled in later. ``segment_cell`` is written into the
       cell buffer in the cycle of the transfer.
   * - ``buffer_write_enable``, ``buffer_write_address``
     - ``fip_queue_manager``
     - ``fip_cell_buffer``
     - Write of ``segment_cell`` at a cell address taken from the free list.
       Address bit 8 selects the bank.
   * - ``buffer_read_enable``, ``buffer_read_address``, ``buffer_read_data``
     - ``fip_queue_manager``, ``fip_cell_buffer``
     - ``fip_cell_buffer``, the four ``fip_tx_lane``
     - Read of one cell. The data is valid two cycles after the read (SRAM and
       output register). A read and a write never address the same bank in one
       cycle.
   * - ``enqueue_valid``, ``enqueue_dest``
     - ``fip_queue_manager``
     - ``fip_scheduler``
     - Pulse: one cell was appended to the queue of ``enqueue_dest``.
   * - ``dequeue_valid``, ``dequeue_ready``, ``dequeue_dest``,
       ``dequeue_lane``, ``dequeue_seq``
     - ``fip_scheduler``
     - ``fip_queue_manager``
     - Remove the head cell of ``dequeue_dest`` and send it to lane
       ``dequeue_lane`` with sequence number ``dequeue_seq``.
   * - ``lane_cell_valid[3:0]``, ``lane_cell_seq``
     - ``fip_queue_manager``
     - ``fip_tx_lane``
     - One-hot strobe that is aligned with ``buffer_read_data``. The lane takes
       the cell and its sequence number.
   * - ``lane_credit[3:0]``, ``lane_up[3:0]``
     - ``fip_tx_lane``
     - ``fip_scheduler``
     - Each lane accepts one cell into its input register. The scheduler holds
       one credit for each lane, spends it on a dequeue to that lane and gets it
       back with a ``lane_credit`` pulse when the input register is free again.
       ``lane_up`` is low while the lane is held, until the restart sequence
       starts and while the transmit domain is in reset.
   * - ``tx_request_dest``, ``tx_request_count``
     - ``fip_scheduler``
     - ``fip_tx_lane``
     - The request field that the next header or idle block carries. It moves
       round-robin over destinations with requests outstanding, past a
       destination once a lane has sent it.
   * - ``tx_grant_target``, ``tx_grant_count``
     - ``fip_grant``
     - ``fip_tx_lane``
     - The grant field that the next header or idle block carries.
   * - ``field_take``, ``field_sent``
     - ``fip_tx_lane``, ``fip_port``
     - ``fip_scheduler``, ``fip_grant``
     - ``field_take`` is high in a cycle in which the lane writes a cell header
       into its serializer or an idle block into its FIFO, and so puts its
       copy of the request and grant fields into a block, with its FIFO's
       write side out of reset. ``field_sent`` is the OR of the lanes whose
       plane is not in the lane choice's down set (``spray_down``).
   * - ``restart_flag``, ``restart_quiet``
     - ``fip_restart``
     - lanes, scheduler, grant, reorder
     - ``restart_flag`` is high while idle blocks carry the restart flag.
       ``restart_quiet`` is high during the whole restart sequence. While it is
       high, no cell is dequeued and every received cell, request and grant is
       ignored.

Egress
------

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - meaning
   * - ``word_valid``, ``word_data``, ``word_marker``, ``lane_locked``
     - ``fip_rx_lane``
     - ``fip_deskew``
     - Words read from the elastic buffer, one per cycle at most.
       ``word_marker`` marks a valid frame marker. ``lane_locked`` is the frame
       lock of the lane.
   * - ``aligned_valid``, ``aligned_data``, ``lane_aligned``, ``lane_dropped``
     - ``fip_deskew``
     - ``fip_rx_cell``, ``fip_registers``
     - Words after the deskew store. ``lane_dropped`` pulses when a lane leaves
       the aligned set.
   * - ``lane_cell_ready``, ``lane_cell_data``, ``lane_event_*``
     - ``fip_rx_cell``
     - ``fip_cell_merge``
     - A complete cell whose CRC-8 and CRC-16 passed (pulse), and the request,
       grant and restart fields of a header or idle block whose CRC-8 passed
       (pulse). A lane delivers at most one cell every eight words.
   * - ``merged_valid``, ``merged_cell``
     - ``fip_cell_merge``
     - ``fip_reorder``
     - One cell per cycle at most, taken round-robin from the lanes.
   * - ``event_*``
     - ``fip_cell_merge``
     - ``fip_scheduler``, ``fip_grant``, ``fip_reorder``
     - One header event per cycle at most, round-robin over the lanes. A lane's
       newer event replaces one that is still waiting, whatever its source.
       The replaced totals come again with the sender's next repeat.
   * - ``reorder_*``
     - ``fip_reorder``
     - ``fip_reorder_buffer``
     - One access per cycle to the 512-bit slot ``{source, sequence[3:0]}``.
       Read data is valid one cycle after the read. Writes from the lanes have
       priority over reads.
   * - ``grant_issue_valid``, ``grant_issue_source``
     - ``fip_grant``
     - ``fip_reorder``
     - Pulse: the grant total of that source moved up by one.
   * - ``read_advance_valid``, ``read_advance_lost``, ``read_advance_source``
     - ``fip_reorder``
     - ``fip_grant``
     - Pulse: the read point of that source moved up by one (a cell was read
       or a lost cell was skipped). ``read_advance_lost`` marks a skipped
       loss with no later cell of the source in the window.
   * - ``cell_arrived``
     - ``fip_reorder``
     - ``fip_grant``
     - Pulse: a cell of the source on ``read_advance_source`` was taken into
       the window.
   * - ``restart_hold[15:0]``
     - ``fip_grant``
     - ``fip_scheduler``, ``fip_reorder``
     - Sources whose request and grant fields and cells are ignored after
       their restart flags.
   * - ``deliver_valid``, ``deliver_ready``, ``deliver_kind``,
       ``deliver_source``, ``deliver_cell``
     - ``fip_reorder``
     - ``fip_reassembler``
     - In-order delivery per source. Kind 0 is a cell, kind 1 a lost cell and
       kind 2 a restart of that source, which ends any open packet.
