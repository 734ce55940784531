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
  // a source whose lost cell was skipped may not have heard its grant, so
  // until a cell of it is taken into the window, each repeat of its request
  // total with every cell granted shows its grant total once more. idle
  // sources repeat their totals as well, and without such a loss stay out
  // of the rotation.
  logic [PORTS-1:0] grant_unconfirmed;
  logic [PORTS-1:0] grant_again;
  logic [PORTS-1:0] active;
  logic [PORTS-1:0] rotate_pick;
  logic [PORTS-1:0] field_current;
  logic [PORTS-1:0] field_select;
  logic [TOTAL_BITS-1:0] field_count;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      active[source] = pending[source] | (unread[source] != '0) | grant_again[source];
    end
    field_current = '0;
    field_current[tx_grant_target] = 1'b1;
  end

  assign rotate_pick = round_robin_pick(active, ports_after(tx_grant_target));

  // both counts are formed in parallel to keep the increment after the pick short
  always_comb begin
    logic [TOTAL_BITS-1:0] granted_count;
    logic [TOTAL_BITS-1:0] rotated_count;

    if (grant) begin
      field_select = grant_pick;
    end else if (|active) begin
      field_select = rotate_pick;
    end else begin
      field_select = field_current;
    end

    granted_count = '0;
    rotated_count = '0;
    for (int source = 0; source < PORTS; source++) begin
      if (grant_pick[source]) begin
        granted_count = granted_count | (grant_total[source] + 1'b1);
      end
      if (field_select[source] && !restart_hit[source]) begin
        rotated_count = rotated_count | grant_total[source];
      end
    end
    field_count = grant ? granted_count : rotated_count;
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
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (restart_hit[source]) begin
          grant_again[source] <= 1'b0;
        end else if (request_repeat && event_hit[source] && !pending[source] && grant_unconfirmed[source]) begin
          grant_again[source] <= 1'b1;
        end else if (field_select[source]) begin
          grant_again[source] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_grant_target <= '0;
      tx_grant_count <= '0;
    end else begin
      tx_grant_target <= port_index(field_select);
      tx_grant_count <= field_count;
    end
  end

endmodule
