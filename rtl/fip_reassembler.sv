module fip_reassembler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_source,
  input  logic [511:0] in_cell,

  output logic         egr_pkt_valid,
  input  logic         egr_pkt_ready,
  output logic [127:0] egr_pkt_data,
  output logic         egr_pkt_sop,
  output logic         egr_pkt_eop,
  output logic [3:0]   egr_pkt_bytes,
  output logic [3:0]   egr_pkt_source,
  output logic         egr_pkt_error
);

  import fip_pkg::*;

  localparam int HEADER_LSB = CELL_BITS - HEADER_BITS;
  localparam int BEAT_BITS = 128;
  localparam int RESIDUAL_BITS = 64;
  localparam int REST_BITS = CELL_BITS - BEAT_BITS;

  // per-source packet state
  logic [PORTS-1:0]                    open;
  logic [PORTS-1:0]                    held;
  logic [PORTS-1:0][RESIDUAL_BITS-1:0] residual;

  // beats of the current cell after its first
  logic                 busy;
  logic [1:0]           rest_index;
  logic [1:0]           rest_last;
  logic                 rest_end;
  logic [3:0]           rest_bytes;
  logic [PORT_BITS-1:0] rest_source;
  logic [REST_BITS-1:0] rest_data;

  // output and skid registers
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic                 skid_sop;
  logic                 skid_eop;
  logic [3:0]           skid_bytes;
  logic [PORT_BITS-1:0] skid_source;
  logic                 skid_error;

  // incoming delivery
  logic                    cell_start;
  logic                    cell_end;
  logic [LENGTH_BITS-1:0]  cell_length;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [PORTS-1:0]        source_hit;
  logic                    source_open;
  logic                    source_held;
  logic [RESIDUAL_BITS-1:0] source_residual;

  assign cell_start = in_cell[HEADER_LSB + HDR_START];
  assign cell_end = in_cell[HEADER_LSB + HDR_END];
  assign cell_length = in_cell[HEADER_LSB + HDR_LENGTH_LSB +: LENGTH_BITS];
  assign payload = in_cell[PAYLOAD_BITS-1:0];

  always_comb begin
    source_hit = '0;
    source_hit[in_source] = 1'b1;
    source_residual = '0;
    for (int source = 0; source < PORTS; source++) begin
      if (source_hit[source]) begin
        source_residual = source_residual | residual[source];
      end
    end
  end

  assign source_open = |(open & source_hit);
  assign source_held = |(held & source_hit);

  // what the delivery does
  logic is_cell;
  logic produce;
  logic head_turn;
  logic close_packet;
  logic cell_beats;

  assign is_cell = in_kind == DELIVER_CELL;
  assign produce = ~skid_valid;
  assign head_turn = produce & ~busy & in_valid;
  assign close_packet = source_open & (~is_cell | cell_start);
  assign cell_beats = is_cell & (source_open ^ cell_start);

  // a start cell inside an open packet ends that packet with an error and
  // is dropped with it, so that in_ready depends on registers alone
  assign in_ready = produce & ~busy;

  // residual and cell bytes, and their beat count
  logic [CELL_BITS-1:0] extended;
  logic [5:0]           total_bytes;
  logic [1:0]           last_index;

  assign extended = source_held ? {source_residual, payload} : {payload, {RESIDUAL_BITS{1'b0}}};
  assign total_bytes = {2'b00, source_held, 3'b000} + cell_length;

  always_comb begin
    if (cell_end) begin
      last_index = total_bytes[5:4] - {1'b0, total_bytes[3:0] == 4'd0};
    end else if (source_held) begin
      last_index = 2'd3;
    end else begin
      last_index = 2'd2;
    end
  end

  // next beat
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_sop;
  logic                 beat_eop;
  logic [3:0]           beat_bytes;
  logic [PORT_BITS-1:0] beat_source;
  logic                 beat_error;

  always_comb begin
    if (busy) begin
      beat_valid = produce;
      case (rest_index)
        2'd1: beat_data = rest_data[REST_BITS-1 -: BEAT_BITS];
        2'd2: beat_data = rest_data[REST_BITS-BEAT_BITS-1 -: BEAT_BITS];
        default: beat_data = rest_data[BEAT_BITS-1:0];
      endcase
      beat_sop = 1'b0;
      beat_eop = rest_end & (rest_index == rest_last);
      beat_bytes = beat_eop ? rest_bytes : 4'd0;
      beat_source = rest_source;
      beat_error = 1'b0;
    end else begin
      beat_valid = head_turn & (close_packet | cell_beats);
      beat_data = extended[CELL_BITS-1 -: BEAT_BITS];
      beat_sop = ~close_packet & cell_start;
      beat_eop = close_packet | (cell_end & (last_index == 2'd0));
      if (close_packet) begin
        beat_bytes = {source_held, 3'b000};
      end else begin
        beat_bytes = beat_eop ? total_bytes[3:0] : 4'd0;
      end
      beat_source = in_source;
      beat_error = close_packet;
    end
  end

  // remaining beats
  logic rest_load;

  assign rest_load = head_turn & cell_beats & (last_index != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      rest_index <= '0;
      rest_last <= '0;
      rest_end <= 1'b0;
      rest_bytes <= '0;
      rest_source <= '0;
    end else if (rest_load) begin
      busy <= 1'b1;
      rest_index <= 2'd1;
      rest_last <= last_index;
      rest_end <= cell_end;
      rest_bytes <= total_bytes[3:0];
      rest_source <= in_source;
    end else if (busy && produce) begin
      rest_index <= rest_index + 1'b1;
      if (rest_index == rest_last) begin
        busy <= 1'b0;
      end
    end
  end

  logic rest_clk;

  fip_clock_gate u_rest_gate (
    .clk(clk),
    .enable(rest_load),
    .test_enable(test_enable),
    .gated_clk(rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    rest_data <= extended[REST_BITS-1:0];
  end

  // packet state per source
  logic [PORTS-1:0] residual_load;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      residual_load[source] = head_turn & source_hit[source] & cell_beats & ~cell_end & ~source_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= '0;
      held <= '0;
    end else if (head_turn) begin
      for (int source = 0; source < PORTS; source++) begin
        if (source_hit[source]) begin
          if (close_packet) begin
            open[source] <= 1'b0;
            held[source] <= 1'b0;
          end else if (cell_beats) begin
            open[source] <= ~cell_end;
            held[source] <= ~cell_end & ~source_held;
          end
        end
      end
    end
  end

  for (genvar source = 0; source < PORTS; source++) begin : g_residual

    logic                     residual_clk;
    logic [RESIDUAL_BITS-1:0] bytes;

    fip_clock_gate u_residual_gate (
      .clk(clk),
      .enable(residual_load[source]),
      .test_enable(test_enable),
      .gated_clk(residual_clk)
    );

    always_ff @(posedge residual_clk) begin
      bytes <= payload[RESIDUAL_BITS-1:0];
    end

    assign residual[source] = bytes;

  end

  // output register with a skid register behind it, so that egr_pkt_ready
  // reaches only these two and never the cell logic
  logic output_load;

  assign output_load = ~egr_pkt_valid | egr_pkt_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egr_pkt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      egr_pkt_valid <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egr_pkt_sop <= 1'b0;
      egr_pkt_eop <= 1'b0;
      egr_pkt_bytes <= '0;
      egr_pkt_source <= '0;
      egr_pkt_error <= 1'b0;
    end else if (output_load && (skid_valid || beat_valid)) begin
      if (skid_valid) begin
        egr_pkt_sop <= skid_sop;
        egr_pkt_eop <= skid_eop;
        egr_pkt_bytes <= skid_bytes;
        egr_pkt_source <= skid_source;
        egr_pkt_error <= skid_error;
      end else begin
        egr_pkt_sop <= beat_sop;
        egr_pkt_eop <= beat_eop;
        egr_pkt_bytes <= beat_bytes;
        egr_pkt_source <= beat_source;
        egr_pkt_error <= beat_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      egr_pkt_data <= skid_valid ? skid_data : beat_data;
    end
  end

  logic skid_clk;

  fip_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~output_load & beat_valid),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_sop <= beat_sop;
    skid_eop <= beat_eop;
    skid_bytes <= beat_bytes;
    skid_source <= beat_source;
    skid_error <= beat_error;
  end

endmodule
