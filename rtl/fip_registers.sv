module fip_registers
  import fip_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 ack_reset_n,
  input  logic                 ctl_req,
  input  logic                 ctl_write,
  input  logic [7:0]           ctl_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          ctl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          ctl_rdata,
  output logic                 ctl_ack,
  output logic [PORT_BITS-1:0] own_source,
  output logic                 source_write,
  output logic                 source_written,
  output logic [LANES-1:0]     plane_down,
  output logic                 auto_down,
  output logic [15:0]          loss_timeout,
  input  logic [LANES-1:0]     lane_locked,
  input  logic [LANES-1:0]     lane_aligned,
  input  logic                 restart_active,
  input  logic [LANES-1:0]     crc8_error,
  input  logic [LANES-1:0]     crc16_error,
  input  logic                 window_drop,
  input  logic                 cell_lost,
  input  logic [LANES-1:0]     lane_dropped
);

  localparam logic [7:0] ADDRESS_PORT_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SOURCE = 8'h01;
  localparam logic [7:0] ADDRESS_PLANE_DOWN = 8'h02;
  localparam logic [7:0] ADDRESS_LOSS_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_LANE_ERRORS = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOW_DROPS = 8'h0C;
  localparam logic [7:0] ADDRESS_LOST_CELLS = 8'h0D;
  localparam logic [7:0] ADDRESS_ALIGN_LOSSES = 8'h0E;

  localparam logic [31:0] PORT_ID = 32'h4649_5001;
  localparam logic [15:0] LOSS_TIMEOUT_RESET = 16'd4096;
  localparam int AUTO_DOWN_BIT = 6;

  // request handshake
  logic request;
  logic access_done;
  logic access;
  logic write_strobe;

  fip_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .data_in(ctl_req),
    .data_out(request)
  );

  // address and data are stable from before ctl_req rose, so they are read
  // only in the access cycle that the synchronized request starts
  assign access = request && !access_done;
  assign write_strobe = access && ctl_write;

  // ctl_ack rises a cycle after ctl_rdata is loaded, so the requester never
  // sees the acknowledge ahead of the data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else if (access) begin
      access_done <= 1'b1;
    end else if (!request) begin
      access_done <= 1'b0;
    end
  end

  // the acknowledge takes the reset that asserts without waiting for the
  // clock, so it stays low from the first edge of a core reset
  always_ff @(posedge clk) begin
    if (!ack_reset_n) begin
      ctl_ack <= 1'b0;
    end else begin
      ctl_ack <= access_done && request;
    end
  end

  // event pulses, registered because they come from units across the block
  logic [LANES-1:0] crc8_event;
  logic [LANES-1:0] crc16_event;
  logic             window_drop_event;
  logic             cell_lost_event;
  logic [LANES-1:0] lane_dropped_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc8_event <= '0;
      crc16_event <= '0;
      window_drop_event <= 1'b0;
      cell_lost_event <= 1'b0;
      lane_dropped_event <= '0;
    end else begin
      crc8_event <= crc8_error;
      crc16_event <= crc16_error;
      window_drop_event <= window_drop;
      cell_lost_event <= cell_lost;
      lane_dropped_event <= lane_dropped;
    end
  end

  // configuration, counters and read data change only with an access or an
  // event, so they share one gated clock
  logic any_event;
  logic held_clk;

  assign any_event = |{crc8_event, crc16_event, window_drop_event, cell_lost_event, lane_dropped_event};

  fip_clock_gate u_held_gate (
    .clk(clk),
    .enable(~reset_n | access | any_event),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  // configuration
  always_ff @(posedge held_clk) begin
    if (!reset_n) begin
      own_source <= '0;
      plane_down <= '0;
      auto_down <= 1'b0;
      loss_timeout <= LOSS_TIMEOUT_RESET;
    end else if (write_strobe) begin
      if (ctl_addr == ADDRESS_SOURCE) begin
        own_source <= ctl_wdata[PORT_BITS-1:0];
      end
      if (ctl_addr == ADDRESS_PLANE_DOWN) begin
        plane_down <= ctl_wdata[LANES-1:0];
        auto_down <= ctl_wdata[AUTO_DOWN_BIT];
      end
      if (ctl_addr == ADDRESS_LOSS_TIMEOUT) begin
        loss_timeout <= ctl_wdata[15:0];
      end
    end
  end

  // SOURCE written, and written since the core reset, which start the
  // restart sequence
  assign source_write = write_strobe && ctl_addr == ADDRESS_SOURCE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_written <= 1'b0;
    end else if (source_write) begin
      source_written <= 1'b1;
    end
  end

  // counters
  logic [LANES-1:0][15:0] crc8_count;
  logic [LANES-1:0][15:0] crc16_count;
  logic [15:0]            window_drop_count;
  logic [15:0]            lost_count;
  logic [15:0]            align_loss_count;
  logic [LANES-1:0]       clear_lane;
  logic [2:0]             dropped_lanes;
  logic [16:0]            align_loss_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_counters

    assign clear_lane[lane] = write_strobe && ctl_addr == ADDRESS_LANE_ERRORS + 8'(lane);

    always_ff @(posedge held_clk) begin
      if (!reset_n || clear_lane[lane]) begin
        crc8_count[lane] <= '0;
        crc16_count[lane] <= '0;
      end else begin
        if (crc8_event[lane] && crc8_count[lane] != '1) begin
          crc8_count[lane] <= crc8_count[lane] + 16'd1;
        end
        if (crc16_event[lane] && crc16_count[lane] != '1) begin
          crc16_count[lane] <= crc16_count[lane] + 16'd1;
        end
      end
    end

  end

  always_ff @(posedge held_clk) begin
    if (!reset_n || (write_strobe && ctl_addr == ADDRESS_WINDOW_DROPS)) begin
      window_drop_count <= '0;
    end else if (window_drop_event && window_drop_count != '1) begin
      window_drop_count <= window_drop_count + 16'd1;
    end
  end

  always_ff @(posedge held_clk) begin
    if (!reset_n || (write_strobe && ctl_addr == ADDRESS_LOST_CELLS)) begin
      lost_count <= '0;
    end else if (cell_lost_event && lost_count != '1) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // several lanes can leave the aligned set in one cycle
  always_comb begin
    dropped_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped_lanes = dropped_lanes + 3'(lane_dropped_event[lane]);
    end
  end

  assign align_loss_sum = {1'b0, align_loss_count} + 17'(dropped_lanes);

  always_ff @(posedge held_clk) begin
    if (!reset_n || (write_strobe && ctl_addr == ADDRESS_ALIGN_LOSSES)) begin
      align_loss_count <= '0;
    end else if (align_loss_sum[16]) begin
      align_loss_count <= '1;
    end else begin
      align_loss_count <= align_loss_sum[15:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ctl_addr)
      ADDRESS_PORT_ID: read_value = PORT_ID;
      ADDRESS_SOURCE: read_value[PORT_BITS-1:0] = own_source;
      ADDRESS_PLANE_DOWN: read_value[AUTO_DOWN_BIT:0] = {auto_down, 2'b00, plane_down};
      ADDRESS_LOSS_TIMEOUT: read_value[15:0] = loss_timeout;
      ADDRESS_STATUS: read_value[2*LANES:0] = {restart_active, lane_aligned, lane_locked};
      ADDRESS_LANE_ERRORS + 8'd0: read_value = {crc16_count[0], crc8_count[0]};
      ADDRESS_LANE_ERRORS + 8'd1: read_value = {crc16_count[1], crc8_count[1]};
      ADDRESS_LANE_ERRORS + 8'd2: read_value = {crc16_count[2], crc8_count[2]};
      ADDRESS_LANE_ERRORS + 8'd3: read_value = {crc16_count[3], crc8_count[3]};
      ADDRESS_WINDOW_DROPS: read_value[15:0] = window_drop_count;
      ADDRESS_LOST_CELLS: read_value[15:0] = lost_count;
      ADDRESS_ALIGN_LOSSES: read_value[15:0] = align_loss_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge held_clk) begin
    if (access && !ctl_write) begin
      ctl_rdata <= read_value;
    end
  end

endmodule
