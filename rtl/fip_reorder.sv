module fip_reorder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         restart_quiet,
  input  logic [15:0]  restart_hold,
  input  logic [15:0]  loss_timeout,

  input  logic         cell_valid,
  input  logic [511:0] cell_data,

  input  logic         event_valid,
  input  logic [3:0]   event_source,
  input  logic         event_restart,

  input  logic         grant_issue_valid,
  input  logic [3:0]   grant_issue_source,
  output logic         read_advance_valid,
  output logic         read_advance_lost,
  output logic [3:0]   read_advance_source,
  output logic         cell_arrived,

  output logic         buffer_enable,
  output logic         buffer_write_enable,
  output logic [7:0]   buffer_address,
  output logic [511:0] buffer_write_data,
  input  logic [511:0] buffer_read_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [3:0]   out_source,
  output logic [511:0] out_cell,

  output logic         window_drop,
  output logic         cell_lost
);

  import fip_pkg::*;

  localparam int HEADER_LSB = CELL_BITS - HEADER_BITS;
  localparam int SLOT_BITS = $clog2(WINDOW);

  // per-source context
  logic [PORTS-1:0][SEQ_BITS-1:0]   read_point;
  logic [PORTS-1:0][TOTAL_BITS-1:0] head;
  logic [PORTS-1:0][TOTAL_BITS-1:0] grant_total;
  logic [PORTS-1:0][WINDOW-1:0]     arrived;
  logic [PORTS-1:0][WINDOW-1:0]     lost;
  logic [PORTS-1:0][15:0]           timer;
  logic [PORTS-1:0]                 timer_done;
  logic [PORTS-1:0]                 head_moved;
  logic [PORTS-1:0]                 restart_pending;

  // read candidate
  logic                 candidate_valid;
  logic [PORTS-1:0]     candidate;
  logic [PORT_BITS-1:0] candidate_source;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic                 candidate_restart;
  logic                 candidate_lost;
  logic [PORTS-1:0]     candidate_later;
  logic [PORTS-1:0]     read_later;

  logic                 read_in_flight;
  logic [PORT_BITS-1:0] read_source;
  logic                 spare_valid;

  // incoming cell
  logic [PORT_BITS-1:0] cell_source;
  logic [SEQ_BITS-1:0]  cell_seq;
  logic [PORTS-1:0]     cell_source_hit;
  logic [WINDOW-1:0]    cell_slot_hit;
  logic                 cell_take;

  assign cell_source = cell_data[HEADER_LSB + HDR_SOURCE_LSB +: PORT_BITS];
  assign cell_seq = cell_data[HEADER_LSB + HDR_SEQ_LSB +: SEQ_BITS];
  // a held source's cell was sent before its restart flags and is dropped
  assign cell_take = cell_valid & ~restart_quiet & ~|(cell_source_hit & restart_hold);

  always_comb begin
    cell_source_hit = '0;
    cell_source_hit[cell_source] = 1'b1;
    cell_slot_hit = '0;
    cell_slot_hit[cell_seq[SLOT_BITS-1:0]] = 1'b1;
  end

  // restart flags
  logic [PORTS-1:0] restart_hit;

  always_comb begin
    restart_hit = '0;
    restart_hit[event_source] = event_valid & event_restart;
  end

  // slot decodes
  logic [PORTS-1:0][WINDOW-1:0] occupied;
  logic [PORTS-1:0][WINDOW-1:0] read_point_hit;
  logic [PORTS-1:0][WINDOW-1:0] head_hit;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      occupied[source] = arrived[source] | lost[source];
      read_point_hit[source] = '0;
      read_point_hit[source][read_point[source][SLOT_BITS-1:0]] = 1'b1;
      head_hit[source] = '0;
      head_hit[source][head[source][SLOT_BITS-1:0]] = 1'b1;
    end
  end

  // window check for every source
  logic [PORTS-1:0] in_window;
  logic [PORTS-1:0] at_read_point;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      logic [SEQ_BITS-1:0] offset;
      offset = cell_seq - read_point[source];
      in_window[source] = (offset < SEQ_BITS'(WINDOW)) & ~|(occupied[source] & cell_slot_hit);
      at_read_point[source] = cell_seq == read_point[source];
    end
  end

  logic cell_accept;
  logic cell_in_sequence;
  logic cell_blocked;

  assign cell_accept = cell_take & |(cell_source_hit & in_window);
  assign cell_in_sequence = |(cell_source_hit & at_read_point);
  assign cell_blocked = |(cell_source_hit & restart_pending);

  // forward, write or read issue
  logic deliver_free;
  logic issue_allowed;
  logic forward;
  logic write;
  logic issue;
  logic issue_read;

  assign deliver_free = ~spare_valid | out_ready;
  assign issue_allowed = deliver_free & ~read_in_flight;
  assign forward = cell_accept & cell_in_sequence & ~cell_blocked & issue_allowed;
  assign write = cell_accept & ~forward;
  assign issue = candidate_valid & ~cell_take & issue_allowed;
  assign issue_read = issue & ~candidate_restart & ~candidate_lost;

  // reorder buffer port
  assign buffer_write_data = cell_data;
  assign buffer_write_enable = write;
  assign buffer_enable = write | issue_read;
  assign buffer_address = cell_take ? {cell_source, cell_seq[SLOT_BITS-1:0]}
                                    : {candidate_source, candidate_slot};

  // readiness is registered before the pick, so a source that is issued or
  // restarted is left out of the pick while its readiness is stale
  logic [PORTS-1:0]     ready;
  logic [PORTS-1:0]     ready_now;
  logic [PORTS-1:0]     ready_masked;
  logic [PORTS-1:0]     lost_at_read_point;
  logic [PORTS-1:0]     pick;
  logic [PORTS-1:0]     pick_later;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      lost_at_read_point[source] = |(lost[source] & read_point_hit[source]);
      ready_now[source] = restart_pending[source] | |(occupied[source] & read_point_hit[source]);
    end
  end

  assign ready_masked = ready & ~restart_hit & ~(issue ? candidate : '0);
  assign pick_later = issue ? candidate_later : read_later;
  assign pick = round_robin_pick(ready_masked, pick_later);

  // an issued source gets the readiness of its next slot, which a cell in
  // the update cannot change because issues only happen without one
  logic [PORTS-1:0] ready_next_slot;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      logic [SLOT_BITS-1:0] next_slot;
      next_slot = read_point[source][SLOT_BITS-1:0] + 1'b1;
      ready_next_slot[source] = occupied[source][next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
    end else if (issue && !candidate_restart) begin
      ready <= ((ready_now & ~candidate) | (ready_next_slot & candidate)) & ~restart_hit;
    end else begin
      ready <= ready_now & ~restart_hit & ~(issue ? candidate : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      candidate_source <= '0;
      candidate_slot <= '0;
      candidate_restart <= 1'b0;
      candidate_lost <= 1'b0;
      candidate_later <= '0;
      read_later <= '0;
    end else begin
      candidate_valid <= |ready_masked;
      candidate <= pick;
      candidate_source <= port_index(pick);
      candidate_later <= ~(pick | (pick - 1'b1));
      candidate_restart <= |(pick & restart_pending);
      candidate_lost <= |(pick & ~restart_pending & lost_at_read_point);
      candidate_slot <= '0;
      for (int source = 0; source < PORTS; source++) begin
        if (pick[source]) begin
          candidate_slot <= read_point[source][SLOT_BITS-1:0];
        end
      end
      read_later <= pick_later;
    end
  end

  // losses are declared for one source a cycle in turn, which adds up to 15
  // cycles to the timeout, and not while the missing cell may be in the update
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] head_in_update;
  logic [PORTS-1:0] declare;
  logic [PORTS-1:0] declare_turn;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      waiting[source] = (grant_total[source] != head[source])
                      & ~|(occupied[source] & head_hit[source]);
      head_in_update[source] = cell_take & cell_source_hit[source]
                             & (cell_seq[SLOT_BITS-1:0] == head[source][SLOT_BITS-1:0]);
    end
    declare = declare_turn & waiting & ~head_moved & timer_done & ~restart_hit & ~head_in_update;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      declare_turn <= PORTS'(1);
    end else begin
      declare_turn <= {declare_turn[PORTS-2:0], declare_turn[PORTS-1]};
    end
  end

  // context update
  logic [PORTS-1:0] read_step;
  logic [PORTS-1:0] head_step;
  logic [PORTS-1:0][WINDOW-1:0] arrived_set;
  logic [PORTS-1:0][WINDOW-1:0] arrived_clear;
  logic [PORTS-1:0][WINDOW-1:0] lost_set;
  logic [PORTS-1:0][WINDOW-1:0] lost_clear;

  // the head walks over filled slots a cycle after they fill, but moves at
  // once with a forwarded cell, which never fills its slot
  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      logic at_bound;
      logic issued;
      at_bound = (head[source][SLOT_BITS-1:0] == read_point[source][SLOT_BITS-1:0])
               & (head[source][SLOT_BITS] ^ read_point[source][SLOT_BITS]);
      issued = issue & candidate[source];
      arrived_set[source] = (write & cell_source_hit[source]) ? cell_slot_hit : '0;
      arrived_clear[source] = (issue_read & candidate[source]) ? read_point_hit[source] : '0;
      lost_set[source] = declare[source] ? head_hit[source] : '0;
      lost_clear[source] = (issued & candidate_lost) ? read_point_hit[source] : '0;
      read_step[source] = (forward & cell_source_hit[source]) | (issued & ~candidate_restart);
      head_step[source] = (|(occupied[source] & head_hit[source]) & ~at_bound)
                        | declare[source]
                        | (forward & cell_source_hit[source]);
    end
  end

  // each source's context is clocked only in cycles that may change it. the
  // terms cover every update below and come from registers or the cell
  // header, which keeps the gates off the window check.
  for (genvar source = 0; source < PORTS; source++) begin : g_context

    logic [SEQ_BITS-1:0] read_point_value;
    logic [TOTAL_BITS-1:0] head_value;
    logic [TOTAL_BITS-1:0] grant_total_value;
    logic [WINDOW-1:0] arrived_value;
    logic [WINDOW-1:0] lost_value;
    logic head_moved_value;
    logic restart_pending_value;
    logic touched;
    logic context_clk;

    assign touched = ~reset_n
                   | restart_hit[source]
                   | (cell_take & cell_source_hit[source])
                   | (candidate_valid & candidate[source])
                   | (grant_issue_valid & (grant_issue_source == PORT_BITS'(source)))
                   | head_moved_value
                   | |(occupied[source] & head_hit[source])
                   | (declare_turn[source] & timer_done[source]);

    fip_clock_gate u_gate (
      .clk(clk),
      .enable(touched),
      .test_enable(test_enable),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (!reset_n) begin
        read_point_value <= '0;
        head_value <= '0;
        grant_total_value <= '0;
        arrived_value <= '0;
        lost_value <= '0;
        head_moved_value <= 1'b0;
        restart_pending_value <= 1'b0;
      end else if (restart_hit[source]) begin
        read_point_value <= '0;
        head_value <= '0;
        grant_total_value <= '0;
        arrived_value <= '0;
        lost_value <= '0;
        head_moved_value <= 1'b1;
        restart_pending_value <= 1'b1;
      end else begin
        if (read_step[source]) begin
          read_point_value <= read_point_value + 1'b1;
        end

        if (head_step[source]) begin
          head_value <= head_value + 1'b1;
        end

        if (grant_issue_valid && grant_issue_source == PORT_BITS'(source)) begin
          grant_total_value <= grant_total_value + 1'b1;
        end

        arrived_value <= (arrived_value & ~arrived_clear[source]) | arrived_set[source];
        lost_value <= (lost_value & ~lost_clear[source]) | lost_set[source];
        head_moved_value <= head_step[source];

        if (issue && candidate[source] && candidate_restart) begin
          restart_pending_value <= 1'b0;
        end
      end
    end

    assign read_point[source] = read_point_value;
    assign head[source] = head_value;
    assign grant_total[source] = grant_total_value;
    assign arrived[source] = arrived_value;
    assign lost[source] = lost_value;
    assign head_moved[source] = head_moved_value;
    assign restart_pending[source] = restart_pending_value;

  end

  // timers count down from the timeout and are loaded again whenever the
  // head has moved or nothing is missing, so they need no reset of their own
  always_ff @(posedge clk) begin
    for (int source = 0; source < PORTS; source++) begin
      if (head_moved[source] || !waiting[source]) begin
        timer[source] <= loss_timeout;
        timer_done[source] <= loss_timeout == '0;
      end else if (!timer_done[source]) begin
        timer[source] <= timer[source] - 1'b1;
        timer_done[source] <= timer[source] == 16'd1;
      end
    end
  end

  // read point moves and counters
  //
  // a lost cell with a later cell of its source in the window was sent, so
  // its grant was heard. only a cell taken into the window shows that the
  // source heard its grants, since a late copy may have left before them.
  logic advance;
  logic [PORTS-1:0] later_arrived;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      later_arrived[source] = |arrived[source];
    end
  end

  assign advance = (forward & ~|(cell_source_hit & restart_hit))
                 | (issue & ~candidate_restart & ~|(candidate & restart_hit));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_advance_valid <= 1'b0;
      read_advance_lost <= 1'b0;
      cell_arrived <= 1'b0;
      read_in_flight <= 1'b0;
      window_drop <= 1'b0;
      cell_lost <= 1'b0;
    end else begin
      read_advance_valid <= advance;
      read_advance_lost <= issue & candidate_lost & ~|(candidate & (restart_hit | later_arrived));
      cell_arrived <= cell_accept;
      read_in_flight <= issue_read;
      window_drop <= cell_take & ~cell_accept;
      cell_lost <= |declare;
    end
  end

  always_ff @(posedge clk) begin
    read_advance_source <= cell_take ? cell_source : candidate_source;
    read_source <= candidate_source;
  end

  // delivery queue of two, the head in the out_ registers and a spare
  // behind it, so that a cell waiting for the egress gives its slot up early
  logic [1:0]           spare_kind;
  logic [PORT_BITS-1:0] spare_source;
  logic [CELL_BITS-1:0] spare_cell;
  logic                 load_kind;
  logic                 item;
  logic [1:0]           item_kind;
  logic [PORT_BITS-1:0] item_source;
  logic                 head_open;

  assign load_kind = issue & (candidate_restart | candidate_lost);
  assign item = forward | read_in_flight | load_kind;
  assign head_open = ~out_valid | out_ready;

  always_comb begin
    if (read_in_flight) begin
      item_kind = DELIVER_CELL;
      item_source = read_source;
    end else if (cell_take) begin
      item_kind = DELIVER_CELL;
      item_source = cell_source;
    end else begin
      item_kind = candidate_restart ? DELIVER_RESTART : DELIVER_LOST;
      item_source = candidate_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_kind <= DELIVER_CELL;
      out_source <= '0;
      spare_valid <= 1'b0;
      spare_kind <= DELIVER_CELL;
      spare_source <= '0;
    end else if (head_open && spare_valid) begin
      out_kind <= spare_kind;
      out_source <= spare_source;
      spare_valid <= item;
      spare_kind <= item_kind;
      spare_source <= item_source;
    end else if (head_open) begin
      out_valid <= item;
      out_kind <= item_kind;
      out_source <= item_source;
    end else if (item) begin
      spare_valid <= 1'b1;
      spare_kind <= item_kind;
      spare_source <= item_source;
    end
  end

  // every cell that could be forwarded is clocked in, to keep the window
  // check off the gate enables. A cell that is not forwarded lands in an
  // empty register and is never seen.
  logic                 cell_arrival;
  logic [CELL_BITS-1:0] item_cell;
  logic                 head_clk;
  logic                 spare_clk;

  assign cell_arrival = (cell_take & issue_allowed) | read_in_flight;
  assign item_cell = read_in_flight ? buffer_read_data : cell_data;

  fip_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_open & (spare_valid | cell_arrival)),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_cell <= spare_valid ? spare_cell : item_cell;
  end

  fip_clock_gate u_spare_gate (
    .clk(clk),
    .enable(cell_arrival & out_valid & (out_ready == spare_valid)),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_cell <= item_cell;
  end

  // a read lands one cycle after its issue, which is only allowed when the
  // queue will then have room
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) read_in_flight |-> !spare_valid);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(forward && issue));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) spare_valid |-> out_valid);

endmodule
