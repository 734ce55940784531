module fip_scheduler
  import fip_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_enable,
  input  logic [3:0] own_source,
  input  logic       restart_quiet,
  input  logic [3:0] plane_down,
  input  logic [3:0] lane_up,
  input  logic [3:0] lane_credit,
  input  logic       enqueue_valid,
  input  logic [3:0] enqueue_dest,
  input  logic       event_valid,
  input  logic [3:0] event_source,
  input  logic [3:0] event_grant_target,
  input  logic [4:0] event_grant_count,
  input  logic       event_restart,
  input  logic [15:0] restart_hold,
  input  logic       field_sent,
  output logic       dequeue_valid,
  input  logic       dequeue_ready,
  output logic [3:0] dequeue_dest,
  output logic [1:0] dequeue_lane,
  output logic [5:0] dequeue_seq,
  output logic [3:0] tx_request_dest,
  output logic [4:0] tx_request_count
);

  localparam int QUEUED_WIDTH = CELL_ADDRESS_BITS + 1;

  // first requester after the last one served, wrapping
  function automatic logic [3:0] next_of_16(input logic [15:0] requests, input logic [3:0] last);
    logic [15:0] above;
    logic [15:0] pool;
    logic [15:0] lower_seen;
    logic [3:0]  choice;
    above = requests & ~((16'd2 << last) - 16'd1);
    pool = (above != '0) ? above : requests;
    lower_seen = '0;
    for (int index = 1; index < 16; index++) begin
      lower_seen[index] = lower_seen[index-1] | pool[index-1];
    end
    choice = '0;
    for (int index = 0; index < 16; index++) begin
      if (pool[index] & ~lower_seen[index]) begin
        choice = choice | 4'(index);
      end
    end
    return choice;
  endfunction

  function automatic logic [1:0] next_of_4(input logic [3:0] requests, input logic [1:0] last);
    logic [1:0] choice;
    logic [1:0] index;
    choice = last;
    for (int step = 3; step >= 0; step--) begin
      index = last + 2'(step + 1);
      if (requests[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  // received events
  logic       grant_event;
  logic       restart_event;
  logic [3:0] event_from;
  logic [4:0] event_total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_event <= 1'b0;
      restart_event <= 1'b0;
    end else begin
      grant_event <= event_valid & ~event_restart & ~restart_quiet & ~restart_hold[event_source]
                   & (event_grant_target == own_source);
      restart_event <= event_valid & event_restart;
    end
  end

  always_ff @(posedge clk) begin
    event_from <= event_source;
    event_total <= event_grant_count;
  end

  // dequeue handshake
  logic       candidate_valid;
  logic       dequeue_accept;
  logic [3:0] lane_has_credit;
  logic [3:0] lane_open;

  assign dequeue_valid = candidate_valid;
  assign dequeue_accept = candidate_valid & dequeue_ready;
  assign lane_open = lane_up & ~plane_down & lane_has_credit;

  // per-destination state
  logic [QUEUED_WIDTH-1:0] queued [PORTS];
  logic [4:0]              request_total [PORTS];
  logic [4:0]              grant_received [PORTS];
  logic [3:0]              credit [PORTS];
  logic [5:0]              sequence_number [PORTS];
  logic [PORTS-1:0]        credit_active;
  logic [PORTS-1:0]        request_active;
  logic [PORTS-1:0]        restart_here;

  for (genvar dest = 0; dest < PORTS; dest++) begin : g_dest

    logic [4:0]              requested;
    logic [4:0]              grant_step;
    logic                    grant_here;
    logic                    grant_accept;
    logic                    enqueue_here;
    logic                    dequeue_here;
    logic                    request_here;
    logic [3:0]              credit_left;
    logic [3:0]              credit_next;
    logic [4:0]              request_total_next;
    logic [4:0]              grant_received_next;
    logic [QUEUED_WIDTH-1:0] queued_next;
    logic [5:0]              sequence_next;
    logic                    touched;
    logic                    dest_clock;
    logic [QUEUED_WIDTH-1:0] queued_value;
    logic [4:0]              request_total_value;
    logic [4:0]              grant_received_value;
    logic [3:0]              credit_value;
    logic [5:0]              sequence_value;
    logic                    credit_active_value;
    logic                    request_active_value;

    assign requested = request_total[dest] - grant_received[dest];
    assign grant_step = event_total - grant_received[dest];
    assign grant_here = grant_event & (event_from == 4'(dest));
    assign grant_accept = grant_here & (grant_step != '0) & (grant_step <= requested);
    assign restart_here[dest] = restart_event & (event_from == 4'(dest));
    assign enqueue_here = enqueue_valid & (enqueue_dest == 4'(dest));
    assign dequeue_here = dequeue_accept & (dequeue_dest == 4'(dest));
    assign request_here = ~restart_quiet & (queued[dest] != '0) & (requested < 5'(MAX_OUTSTANDING));
    assign credit_left = credit[dest] - 4'(dequeue_here);

    // a restart turns every cell left in the queue back into an unrequested
    // one, unspent credit included
    always_comb begin
      if (restart_here[dest]) begin
        request_total_next = '0;
        grant_received_next = '0;
        credit_next = '0;
        sequence_next = '0;
        queued_next = queued[dest] + QUEUED_WIDTH'(enqueue_here) + QUEUED_WIDTH'(requested) + QUEUED_WIDTH'(credit_left);
      end else begin
        request_total_next = request_total[dest] + 5'(request_here);
        grant_received_next = grant_accept ? event_total : grant_received[dest];
        credit_next = grant_accept ? credit_left + grant_step[3:0] : credit_left;
        sequence_next = sequence_number[dest] + 6'(dequeue_here);
        queued_next = queued[dest] + QUEUED_WIDTH'(enqueue_here) - QUEUED_WIDTH'(request_here);
      end
    end

    assign touched = ~reset_n | enqueue_here | request_here | grant_here | restart_here[dest] | dequeue_here;

    fip_clock_gate u_gate (
      .clk(clk),
      .enable(touched),
      .test_enable(test_enable),
      .gated_clk(dest_clock)
    );

    always_ff @(posedge dest_clock) begin
      if (!reset_n) begin
        queued_value <= '0;
        request_total_value <= '0;
        grant_received_value <= '0;
        credit_value <= '0;
        sequence_value <= '0;
        credit_active_value <= 1'b0;
        request_active_value <= 1'b0;
      end else begin
        queued_value <= queued_next;
        request_total_value <= request_total_next;
        grant_received_value <= grant_received_next;
        credit_value <= credit_next;
        sequence_value <= sequence_next;
        credit_active_value <= credit_next != '0;
        request_active_value <= (request_total_next - grant_received_next) != '0;
      end
    end

    assign queued[dest] = queued_value;
    assign request_total[dest] = request_total_value;
    assign grant_received[dest] = grant_received_value;
    assign credit[dest] = credit_value;
    assign sequence_number[dest] = sequence_value;
    assign credit_active[dest] = credit_active_value;
    assign request_active[dest] = request_active_value;

    credit_underflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) dequeue_here |-> credit[dest] != '0);

    credit_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) grant_accept |-> 5'(credit_left) + grant_step <= 5'(MAX_OUTSTANDING));

  end

  // lane credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_has_credit <= '1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dequeue_accept & dequeue_lane == 2'(lane)) begin
          lane_has_credit[lane] <= 1'b0;
        end else if (lane_credit[lane]) begin
          lane_has_credit[lane] <= 1'b1;
        end
      end
    end
  end

  // dequeue candidate
  // held until taken, but dropped when its destination restarts or its lane
  // closes, since it would then dequeue without credit or into a lane in reset
  logic [3:0] last_dest;
  logic [1:0] last_lane;
  logic [3:0] choice_dest;
  logic [1:0] choice_lane;
  logic       choice_valid;
  logic       candidate_drop;

  assign choice_dest = next_of_16(credit_active, last_dest);
  assign choice_lane = next_of_4(lane_open, last_lane);
  assign choice_valid = (|credit_active) & (|lane_open) & ~restart_quiet;
  assign candidate_drop = restart_here[dequeue_dest] | ~lane_open[dequeue_lane] | restart_quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      last_dest <= '1;
      last_lane <= '1;
    end else begin
      if (dequeue_accept) begin
        candidate_valid <= 1'b0;
        last_dest <= dequeue_dest;
        last_lane <= dequeue_lane;
      end else if (candidate_valid) begin
        candidate_valid <= ~candidate_drop;
      end else begin
        candidate_valid <= choice_valid & ~restart_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~candidate_valid) begin
      dequeue_dest <= choice_dest;
      dequeue_lane <= choice_lane;
      dequeue_seq <= sequence_number[choice_dest];
    end
  end

  // request field rotation
  // the lanes copy the field one cycle later, and it moves on past a
  // destination only once a lane has put that copy into a block
  logic [3:0] request_shown;
  logic [3:0] request_last;
  logic [3:0] request_held;
  logic [3:0] request_moved;
  logic [3:0] request_next;
  logic [4:0] request_next_count;

  // both picks and counts are formed ahead of the late field_sent
  // a destination that is shown and not yet sent stays while it requests
  assign request_held = (request_active[tx_request_dest] && tx_request_dest != request_last)
                      ? tx_request_dest : next_of_16(request_active, request_last);
  assign request_moved = (request_active[tx_request_dest] && tx_request_dest != request_shown)
                       ? tx_request_dest : next_of_16(request_active, request_shown);
  assign request_next = field_sent ? request_moved : request_held;
  assign request_next_count = field_sent ? request_total[request_moved] : request_total[request_held];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_shown <= '0;
      request_last <= '1;
    end else begin
      request_shown <= tx_request_dest;
      if (field_sent) begin
        request_last <= request_shown;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_request_dest <= '0;
      tx_request_count <= '0;
    end else if (|request_active) begin
      tx_request_dest <= request_next;
      tx_request_count <= request_next_count;
    end else begin
      tx_request_count <= request_total[tx_request_dest];
    end
  end

endmodule
