module fip_rx_lane
  import fip_pkg::*;
#(
  parameter int ELASTIC_DEPTH = 8
) (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        core_reset_rx_n,
  input  logic [65:0] rx_data,
  input  logic        rx_valid,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        rx_reset_core_n,
  input  logic        test_enable,
  output logic        word_valid,
  output logic [65:0] word_data,
  output logic        word_marker,
  output logic        locked
);

  localparam int COUNT_BITS = 12;
  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = '1;
  localparam logic [COUNT_BITS-1:0] WINDOW_FIRST = COUNT_BITS'(FRAME_BLOCKS - 2);
  localparam logic [COUNT_BITS-1:0] WINDOW_LAST = COUNT_BITS'(FRAME_BLOCKS);

  // input register and marker flag
  logic        write_reset_n;
  logic        input_valid;
  logic [65:0] input_data;
  logic        input_marker;

  assign write_reset_n = rx_reset_n & core_reset_rx_n;

  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
  end

  assign input_marker = input_data[65:64] == SYNC_CONTROL
                     && input_data[63:56] == TYPE_MARKER
                     && input_data[55:0] == MARKER_PATTERN;

  // crossing
  logic        read_reset_n;
  logic        read_valid;
  logic [66:0] read_data;

  assign read_reset_n = core_reset_n & rx_reset_core_n;

  fip_elastic_buffer #(
    .DEPTH(ELASTIC_DEPTH),
    .WIDTH(67)
  ) u_elastic_buffer (
    .write_clk(rx_clk),
    .write_reset_n(write_reset_n),
    .write_valid(input_valid),
    .write_data({input_marker, input_data}),
    .read_clk(core_clk),
    .read_reset_n(read_reset_n),
    .test_enable(test_enable),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // frame lock
  logic                  reference_valid;
  logic                  missed;
  logic [COUNT_BITS-1:0] frame_count;
  logic [COUNT_BITS-1:0] position;
  logic                  in_window;
  logic                  marker_seen;
  logic                  reference_valid_next;
  logic                  missed_next;
  logic                  locked_next;
  logic [COUNT_BITS-1:0] frame_count_next;

  assign position = (frame_count == COUNT_LIMIT) ? frame_count : frame_count + 1'b1;
  assign marker_seen = read_valid & read_data[66];

  always_comb begin
    reference_valid_next = reference_valid;
    missed_next = missed;
    locked_next = locked;
    frame_count_next = frame_count;
    if (read_valid) begin
      if (marker_seen && in_window) begin
        locked_next = 1'b1;
        missed_next = 1'b0;
        frame_count_next = '0;
      end else if (marker_seen && !locked) begin
        reference_valid_next = 1'b1;
        frame_count_next = '0;
      end else if (locked && position == WINDOW_LAST + 1'b1) begin
        // the expected marker is missing, so the reference moves on by one
        // frame. lock drops at the second miss in a row
        missed_next = ~missed;
        locked_next = ~missed;
        reference_valid_next = ~missed;
        frame_count_next = position - COUNT_BITS'(FRAME_BLOCKS);
      end else begin
        frame_count_next = position;
      end
    end
  end

  // in_window is kept ready for the next word, so word_marker is one gate
  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      reference_valid <= 1'b0;
      missed <= 1'b0;
      locked <= 1'b0;
      frame_count <= '0;
      in_window <= 1'b0;
    end else begin
      reference_valid <= reference_valid_next;
      missed <= missed_next;
      locked <= locked_next;
      frame_count <= frame_count_next;
      in_window <= reference_valid_next && frame_count_next >= WINDOW_FIRST && frame_count_next <= WINDOW_LAST;
    end
  end

  assign word_valid = read_valid;
  assign word_data = read_data[65:0];
  assign word_marker = marker_seen & in_window;

endmodule
