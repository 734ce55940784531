module fip_cell_merge (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic [3:0]        in_cell_valid,
  input  logic [3:0][511:0] in_cell_data,
  input  logic [3:0]        in_event_valid,
  input  logic [3:0][3:0]   in_event_source,
  input  logic [3:0][3:0]   in_event_request_dest,
  input  logic [3:0][4:0]   in_event_request_count,
  input  logic [3:0][3:0]   in_event_grant_target,
  input  logic [3:0][4:0]   in_event_grant_count,
  input  logic [3:0]        in_event_restart,
  output logic              out_cell_valid,
  output logic [511:0]      out_cell_data,
  output logic              out_event_valid,
  output logic [3:0]        out_event_source,
  output logic [3:0]        out_event_request_dest,
  output logic [4:0]        out_event_request_count,
  output logic [3:0]        out_event_grant_target,
  output logic [4:0]        out_event_grant_count,
  output logic              out_event_restart
);

  localparam int LANE_COUNT = 4;
  localparam int EVENT_BITS = 23;

  // first requester after the last one granted
  function automatic logic [LANE_COUNT-1:0] pick(input logic [LANE_COUNT-1:0] request, input logic [1:0] last);
    logic [LANE_COUNT-1:0] grant;
    logic [1:0]            lane;
    grant = '0;
    for (int step = 1; step <= LANE_COUNT; step++) begin
      lane = last + 2'(step);
      if (request[lane] && grant == '0) begin
        grant[lane] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [LANE_COUNT-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (one_hot[lane]) begin
        index = 2'(lane);
      end
    end
    return index;
  endfunction

  // cells
  //
  // a lane holds its cell register for four cycles after cell_valid, which
  // covers the wait behind the three other lanes, so only a flag is kept here
  logic [LANE_COUNT-1:0] cell_pending;
  logic [LANE_COUNT-1:0] cell_request;
  logic [LANE_COUNT-1:0] cell_grant;
  logic [1:0]            cell_last;
  logic [511:0]          cell_selected;
  logic                  cell_clk;

  assign cell_request = cell_pending | in_cell_valid;
  assign cell_grant = pick(cell_request, cell_last);

  always_comb begin
    cell_selected = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      cell_selected = cell_selected | ({512{cell_grant[lane]}} & in_cell_data[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_pending <= '0;
      cell_last <= 2'd3;
      out_cell_valid <= 1'b0;
    end else begin
      cell_pending <= cell_request & ~cell_grant;
      out_cell_valid <= |cell_request;
      if (|cell_request) begin
        cell_last <= encode(cell_grant);
      end
    end
  end

  fip_clock_gate u_cell_gate (
    .clk(clk),
    .enable(|cell_request),
    .test_enable(test_enable),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    out_cell_data <= cell_selected;
  end

  // header events
  //
  // a newer event of a lane replaces its waiting one, because the totals
  // that it carries are running values
  logic [LANE_COUNT-1:0]                 event_waiting;
  logic [LANE_COUNT-1:0][EVENT_BITS-1:0] event_stored;
  logic [LANE_COUNT-1:0][EVENT_BITS-1:0] event_current;
  logic [LANE_COUNT-1:0]                 event_request;
  logic [LANE_COUNT-1:0]                 event_grant;
  logic [1:0]                            event_last;
  logic [EVENT_BITS-1:0]                 event_selected;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      event_current[lane] = in_event_valid[lane]
                          ? {in_event_source[lane], in_event_request_dest[lane],
                             in_event_request_count[lane], in_event_grant_target[lane],
                             in_event_grant_count[lane], in_event_restart[lane]}
                          : event_stored[lane];
    end
  end

  assign event_request = event_waiting | in_event_valid;
  assign event_grant = pick(event_request, event_last);

  always_comb begin
    event_selected = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      event_selected = event_selected | ({EVENT_BITS{event_grant[lane]}} & event_current[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_waiting <= '0;
      event_last <= 2'd3;
      out_event_valid <= 1'b0;
    end else begin
      event_waiting <= event_request & ~event_grant;
      out_event_valid <= |event_request;
      if (|event_request) begin
        event_last <= encode(event_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    event_stored <= event_current;
    {out_event_source, out_event_request_dest, out_event_request_count,
     out_event_grant_target, out_event_grant_count, out_event_restart} <= event_selected;
  end

endmodule
