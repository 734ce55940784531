module fip_grant (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_enable,
  input  logic [3:0] own_source,
  input  logic       restart_quiet,

  input  logic       event_valid,
  input  logic [3:0] event_source,
  input  logic [3:0] event_request_dest,
  input  logic [4:0] event_request_count,
  input  logic       event_restart,

  input  logic       read_advance_valid,
  input  logic       read_advance_lost,
  input  logic [3:0] read_advance_source,
  input  logic       cell_arrived,
  input  logic       field_sent,
  output logic       grant_issue_valid,
  output logic [3:0] grant_issue_source,

  output logic [3:0] tx_grant_target,
  output logic [4:0] tx_grant_count,
  output logic [15:0] restart_hold
);

  import fip_pkg::*;

  localparam int UNREAD_BITS = $clog2(MAX_OUTSTANDING + 1);

  logic [PORTS-1:0][TOTAL_BITS-1:0]  request_total;
  logic [PORTS-1:0][TOTAL_BITS-1:0]  grant_total;
  logic [PORTS-1:0][UNREAD_BITS-1:0] unread;
  logic [PORT_BITS-1:0]              grant_last;

  // received events
  logic [PORTS-1:0] event_hit;
  logic [PORTS-1:0] restart_hit;
  logic [PORTS-1:0] read_hit;
  logic [PORTS-1:0] arrival_hit;

  always_comb begin
    event_hit = '0;
    event_hit[event_source] = event_valid;
    read_hit = '0;
    read_hit[read_advance_source] = read_advance_valid;
    arrival_hit = '0;
    arrival_hit[read_advance_source] = cell_arrived;
  end

  assign restart_hit = event_restart ? event_hit : '0;

  // peer restart hold
  // fields that a peer sent before its reset can arrive behind its restart
  // flags on a slower plane. its request and grant fields are ignored from
  // the first flag until 4 to 5 ticks after the last, which is at least the
  // restart's quiet step and so at least one fabric round trip. a newer
  // field in that time is taken at its next repeat. the port's own flags,
  // if the fabric returns them, arrive during its own sequence and start no
  // hold
  localparam int HOLD_TICKS = 4;
  localparam int HOLD_TICK_CYCLES = (RESTART_QUIET_CYCLES + HOLD_TICKS - 1) / HOLD_TICKS;
  localparam int HOLD_TICK_BITS = $clog2(HOLD_TICK_CYCLES);

  logic [HOLD_TICK_BITS-1:0] hold_tick_count;
  logic                      hold_tick;
  logic [PORTS-1:0][2:0]     hold_count;
  logic                      event_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_tick_count <= '0;
      hold_tick <= 1'b0;
    end else begin
      hold_tick <= hold_tick_count == HOLD_TICK_BITS'(HOLD_TICK_CYCLES - 1);
      if (hold_tick_count == HOLD_TICK_BITS'(HOLD_TICK_CYCLES - 1)) begin
        hold_tick_count <= '0;
      end else begin
        hold_tick_count <= hold_tick_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (restart_hit[source] && own_source != 4'(source)) begin
          hold_count[source] <= 3'(HOLD_TICKS + 1);
        end else if (hold_tick && hold_count[source] != '0) begin
          hold_count[source] <= hold_count[source] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      restart_hold[source] = hold_count[source] != '0;
    end
  end

  assign event_held = |(event_hit & restart_hold);

  // request totals more than 15 ahead are old ones overtaken on another plane
  logic [TOTAL_BITS-1:0] request_seen;
  logic [TOTAL_BITS-1:0] request_step;
  logic                  request_used;
  logic                  request_take;
  logic                  request_repeat;

  always_comb begin
    request_seen = '0;
    for (int source = 0; source < PORTS; source++) begin
      if (event_hit[source]) begin
        request_seen = request_seen | request_total[source];
      end
    end
  end

  assign request_step = event_request_count - request_seen;
  assign request_used = event_valid & ~event_restart & ~restart_quiet & ~event_held
                      & (event_request_dest == own_source);
  assign request_take = request_used & (request_step != '0) & ~request_step[TOTAL_BITS-1];
  assign request_repeat = request_used & (request_step == '0);

  // grant decision, counting a read in this cycle as done already
  logic [PORTS-1:0] pending;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] grant_pick;
  logic             grant;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      pending[source] = request_total[source] != grant_total[source];
      eligible[source] = pending[source]
                       & ((unread[source] != UNREAD_BITS'(MAX_OUTSTANDING)) | read_hit[source])
                       & ~restart_hit[source];
    end
  end

  assign grant_pick = round_robin_pick(eligible, ports_after(grant_last));
  assign grant = ~restart_quiet & |eligible;

  // per-source state
  logic [PORTS-1:0][TOTAL_BITS-1:0] grant_total_next;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      if (restart_hit[source]) begin
        grant_total_next[source] = '0;
      end else if (grant && grant_pick[source]) begin
        grant_total_next[source] = grant_total[source] + 1'b1;
      end else begin
        grant_total_next[source] = grant_total[source];
      end
    end
  end

  // each source's totals are clocked only in cycles that may change them: an
  // event from it, a read of its cells, or a grant, which needs it eligible
  for (genvar source = 0; source < PORTS; source++) begin : g_source

    logic [TOTAL_BITS-1:0] request_total_value;
    logic [TOTAL_BITS-1:0] grant_total_value;
    logic [UNREAD_BITS-1:0] unread_value;
    logic touched;
    logic source_clk;
    logic up;
    logic down;

    assign touched = ~reset_n | event_hit[source] | read_hit[source] | eligible[source];
    assign up = grant & grant_pick[source];
    assign down = read_hit[source] & (unread_value != '0);

    fip_clock_gate u_gate (
      .clk(clk),
      .enable(touched),
      .test_enable(test_enable),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk) begin
      if (!reset_n) begin
        request_total_value <= '0;
        grant_total_value <= '0;
        unread_value <= '0;
      end else begin
        grant_total_value <= grant_total_next[source];

        if (restart_hit[source]) begin
          request_total_value <= '0;
          unread_value <= '0;
        end else begin
          if (request_take && event_hit[source]) begin
            request_total_value <= event_request_count;
          end

          if (up && !down) begin
            unread_value <= unread_value + 1'b1;
          end else if (down && !up) begin
            unread_value <= unread_value - 1'b1;
          end
        end
      end
    end

    assign request_total[source] = request_total_value;
    assign grant_total[source] = grant_total_value;
    assign unread[source] = unread_value;

  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_last <= '0;
    end else if (grant) begin
      grant_last <= port_index(grant_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_issue_valid <= 1'b0;
      grant_issue_source <= '0;
    end else begin
      grant_issue_valid <= grant;
      grant_issue_source <= port_index(grant_pick);
    end
  end

  // grant field
  //
  // the lanes copy the field one cycle later and put the copy into a block
  // only in some cycles (field_sent), so the rotation and the new totals
  // move on by what was sent, not by what was shown. a new total may go
  // ahead of the rotation once the rotation has moved on 16 times since the
  // last new total went out, so at most one new total falls between two
  // namings of a source in the rotation. every granted source is in the
  // rotation, so a new total that may not go ahead leaves with it.
  //
  // a source whose lost cell was skipped may not have heard its grant, so
  // until a cell of it is taken into the window, each repeat of its request
  // total with every cell granted shows its grant total once more. idle
  // sources repeat their totals as well, and without such a loss stay out
  // of the rotation.
  localparam int ROTATION_STEPS = PORTS;

  logic [PORTS-1:0] grant_unconfirmed;
  logic [PORTS-1:0] grant_again;
  logic [PORTS-1:0] grant_new;
  logic [PORTS-1:0] active;
  logic             field_new;
  logic [PORT_BITS-1:0] shown_target;
  logic             shown_new;
  logic [PORTS-1:0] shown_current;
  logic [PORT_BITS-1:0] rotate_last;
  logic             sent_rotation;
  logic             sent_total;
  logic             rotation_moved;
  logic [PORT_BITS-1:0] rotation_steps;
  logic             ahead_allowed;
  logic             ahead_now;
  logic [PORTS-1:0] sent_clear;
  logic [PORTS-1:0] rotate_pick;
  logic [PORTS-1:0] waiting_pick;
  logic             waiting_any;
  logic             show_held;
  logic             show_grant;
  logic             show_waiting;
  logic             show_rotation;
  logic [PORTS-1:0] field_current;
  logic [PORTS-1:0] field_select;
  logic [TOTAL_BITS-1:0] field_count;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      active[source] = pending[source] | (unread[source] != '0) | grant_again[source];
    end
    field_current = '0;
    field_current[tx_grant_target] = 1'b1;
    shown_current = '0;
    shown_current[shown_target] = 1'b1;
  end

  // the sent count was formed two cycles back, so it misses a grant issued
  // in the last cycle, and that source stays marked
  always_comb begin
    logic [PORTS-1:0] issued;
    issued = '0;
    issued[grant_issue_source] = grant_issue_valid;
    sent_clear = field_sent ? (shown_current & ~issued) : '0;
  end

  assign sent_rotation = field_sent & ~shown_new;
  assign sent_total = field_sent & shown_new;
  assign rotation_moved = sent_rotation & (shown_target != rotate_last);

  // a new total may go ahead
  always_comb begin
    if (sent_total) begin
      ahead_now = 1'b0;
    end else if (rotation_moved && rotation_steps == PORT_BITS'(ROTATION_STEPS - 1)) begin
      ahead_now = 1'b1;
    end else begin
      ahead_now = ahead_allowed;
    end
  end

  // picks formed both ways ahead of the late field_sent
  always_comb begin
    logic [PORTS-1:0] rotate_held;
    logic [PORTS-1:0] rotate_moved;
    logic [PORTS-1:0] waiting_held;
    logic [PORTS-1:0] waiting_sent;
    // a rotation value that is shown and not yet sent stays, so that a
    // source becoming active behind it cannot step the rotation back
    if (!field_new && active[tx_grant_target] && tx_grant_target != rotate_last) begin
      rotate_held = field_current;
    end else begin
      rotate_held = round_robin_pick(active, ports_after(rotate_last));
    end
    if (!field_new && active[tx_grant_target] && tx_grant_target != shown_target) begin
      rotate_moved = field_current;
    end else begin
      rotate_moved = round_robin_pick(active, ports_after(shown_target));
    end
    rotate_pick = sent_rotation ? rotate_moved : rotate_held;
    waiting_held = grant_new & (~grant_new + 1'b1);
    waiting_sent = (grant_new & ~shown_current) & (~(grant_new & ~shown_current) + 1'b1);
    waiting_pick = (field_sent && !(grant_issue_valid && grant_issue_source == shown_target)) ? waiting_sent : waiting_held;
  end

  assign waiting_any = |waiting_pick;

  // a new total that is shown stays until it is sent. with no source in
  // the rotation nothing holds a new total back.
  logic ahead_go;

  assign ahead_go = ahead_now | ~(|active);
  assign show_held = ahead_go & field_new;
  assign show_grant = ahead_go & ~field_new & grant;
  assign show_waiting = ahead_go & ~field_new & ~grant & waiting_any;
  assign show_rotation = ~show_held & ~show_grant & ~show_waiting & (|active);

  // the count is the total after this cycle's grant
  always_comb begin
    if (show_held) begin
      field_select = field_current;
    end else if (show_grant) begin
      field_select = grant_pick;
    end else if (show_waiting) begin
      field_select = waiting_pick;
    end else if (show_rotation) begin
      field_select = rotate_pick;
    end else begin
      field_select = field_current;
    end

    field_count = '0;
    for (int source = 0; source < PORTS; source++) begin
      if (field_select[source]) begin
        field_count = field_count | grant_total_next[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_unconfirmed <= '0;
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (restart_hit[source]) begin
          grant_unconfirmed[source] <= 1'b0;
        end else if (read_hit[source] && read_advance_lost) begin
          grant_unconfirmed[source] <= 1'b1;
        end else if (arrival_hit[source]) begin
          grant_unconfirmed[source] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_again <= '0;
      grant_new <= '0;
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (restart_hit[source]) begin
          grant_again[source] <= 1'b0;
        end else if (request_repeat && event_hit[source] && !pending[source] && grant_unconfirmed[source]) begin
          grant_again[source] <= 1'b1;
        end else if (field_sent && shown_current[source]) begin
          grant_again[source] <= 1'b0;
        end

        if (restart_hit[source]) begin
          grant_new[source] <= 1'b0;
        end else if (grant && grant_pick[source]) begin
          grant_new[source] <= 1'b1;
        end else if (sent_clear[source]) begin
          grant_new[source] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_last <= '0;
      rotation_steps <= '0;
      ahead_allowed <= 1'b1;
    end else begin
      ahead_allowed <= ahead_now;
      if (sent_rotation) begin
        rotate_last <= shown_target;
      end
      if (sent_total) begin
        rotation_steps <= '0;
      end else if (rotation_moved && rotation_steps != PORT_BITS'(ROTATION_STEPS - 1)) begin
        rotation_steps <= rotation_steps + 1'b1;
      end
    end
  end

  // the field, and the copy that the lanes hold of it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_grant_target <= '0;
      tx_grant_count <= '0;
      field_new <= 1'b0;
      shown_target <= '0;
      shown_new <= 1'b0;
    end else begin
      tx_grant_target <= port_index(field_select);
      tx_grant_count <= field_count;
      field_new <= show_held | show_grant | show_waiting;
      shown_target <= tx_grant_target;
      shown_new <= field_new;
    end
  end

endmodule
