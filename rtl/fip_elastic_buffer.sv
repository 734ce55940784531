module fip_elastic_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 67
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             test_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS:0]         write_gray;
  logic [INDEX_BITS:0]         write_gray_sync;
  logic                        write_enable;
  logic [INDEX_BITS-1:0]       read_index;
  logic [INDEX_BITS:0]         read_gray;
  logic [INDEX_BITS:0]         read_gray_sync;
  logic [INDEX_BITS:0]         read_binary_seen;
  logic [INDEX_BITS-1:0]       read_index_seen;
  logic                        full;
  logic                        read;
  logic                        read_data_clk;

  // write side
  fip_sync #(
    .WIDTH(INDEX_BITS + 1),
    .STAGES(2)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_gray),
    .data_out(read_gray_sync)
  );

  always_comb begin
    read_binary_seen[INDEX_BITS] = read_gray_sync[INDEX_BITS];
    for (int bit_index = INDEX_BITS - 1; bit_index >= 0; bit_index--) begin
      read_binary_seen[bit_index] = read_binary_seen[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  // the second lap is coded from 2**(INDEX_BITS+1) - DEPTH up, so adding
  // DEPTH in the width of the index gives the index back
  assign read_index_seen = read_gray_sync[INDEX_BITS]
                         ? read_binary_seen[INDEX_BITS-1:0] + INDEX_BITS'(DEPTH)
                         : read_binary_seen[INDEX_BITS-1:0];

  // full never rises while both clocks run, because the pointer round trip
  // stays below DEPTH words for every depth from 6 up
  assign full = write_index == read_index_seen && write_gray[INDEX_BITS] != read_gray_sync[INDEX_BITS];
  assign write_enable = write_valid & ~full;

  fip_gray_counter #(
    .DEPTH(DEPTH)
  ) u_write_pointer (
    .clk(write_clk),
    .reset_n(write_reset_n),
    .increment(write_enable),
    .index(write_index),
    .gray(write_gray)
  );

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] value;

    fip_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_enable && write_index == INDEX_BITS'(index)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;

  end

  // read side
  fip_sync #(
    .WIDTH(INDEX_BITS + 1),
    .STAGES(2)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_gray),
    .data_out(write_gray_sync)
  );

  assign read = read_reset_n && write_gray_sync != read_gray;

  fip_gray_counter #(
    .DEPTH(DEPTH)
  ) u_read_pointer (
    .clk(read_clk),
    .reset_n(read_reset_n),
    .increment(read),
    .index(read_index),
    .gray(read_gray)
  );

  fip_clock_gate u_read_data_gate (
    .clk(read_clk),
    .enable(read),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= entry[read_index];
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

endmodule
