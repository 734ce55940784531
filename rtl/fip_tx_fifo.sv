module fip_tx_fifo
  import fip_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(TX_FIFO_DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1,
  localparam int WORD_BITS = BLOCK_BITS - 1
) (
  input  logic                    write_clk,
  input  logic                    write_reset_n,
  input  logic                    test_enable,
  input  logic                    write_enable,
  input  logic [WORD_BITS-1:0]    write_data,
  output logic [POINTER_BITS-1:0] write_used,
  output logic                    write_full,

  input  logic                    read_clk,
  input  logic                    read_reset_n,
  input  logic                    read_enable,
  output logic [WORD_BITS-1:0]    read_data,
  output logic                    following_flag,
  output logic [POINTER_BITS-1:0] following_used
);

  // pointers count modulo twice the depth in the reflected gray code
  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [INDEX_BITS-1:0]   read_index;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_seen;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;

  // write stage, so that the storage and the pointer launch take their
  // inputs from flops next to them
  logic                    pending_clk;
  logic                    write_pending;
  logic [INDEX_BITS-1:0]   pending_index;
  logic [WORD_BITS-1:0]    pending_data;

  fip_clock_gate u_pending_gate (
    .clk(write_clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_index <= write_pointer[INDEX_BITS-1:0];
    pending_data <= write_data;
  end

  // write pointer, published in gray code once the block is stored
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_pending <= 1'b0;
      write_gray <= '0;
      read_seen <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
      end
      write_pending <= write_enable;
      write_gray <= to_gray(write_pointer);
      read_seen <= from_gray(read_gray_synced);
    end
  end

  // full is taken straight from the synchronizer output, in gray code,
  // where pointers half a cycle apart differ in their two top bits
  assign write_used = write_pointer - read_seen;
  assign write_full = (to_gray(write_pointer) ^ read_gray_synced) == {2'b11, (INDEX_BITS - 1)'(0)};

  // storage, one gated clock per entry
  logic [TX_FIFO_DEPTH-1:0][WORD_BITS-1:0] storage;

  for (genvar entry = 0; entry < TX_FIFO_DEPTH; entry++) begin : g_entry

    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    fip_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_pending && pending_index == INDEX_BITS'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= pending_data;
    end

    assign storage[entry] = word;

  end

  // pointer crossings
  fip_sync #(
    .WIDTH(POINTER_BITS),
    .STAGES(2)
  ) u_write_gray_sync (
    .clk(read_clk),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  fip_sync #(
    .WIDTH(POINTER_BITS),
    .STAGES(2)
  ) u_read_gray_sync (
    .clk(write_clk),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  // read pointer; the binary form keeps only its index bits, because its
  // top bit is the top gray bit and a copy would be merged in synthesis
  assign read_pointer = {read_gray[POINTER_BITS-1], read_index};
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_index <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_index <= read_pointer_next[INDEX_BITS-1:0];
      read_gray <= to_gray(read_pointer_next);
    end
  end

  // head and fill level once this cycle's read is done, from the
  // synchronizer output without a further register to keep the pointer
  // round trip inside the eight blocks of a cell
  logic [POINTER_BITS-1:0] following_pointer;
  logic [POINTER_BITS-1:0] write_seen;

  assign write_seen = from_gray(write_gray_synced);
  assign following_pointer = read_enable ? read_pointer_next : read_pointer;
  assign following_used = write_seen - following_pointer;
  assign following_flag = storage[following_pointer[INDEX_BITS-1:0]][WORD_BITS-1];
  assign read_data = storage[read_pointer[INDEX_BITS-1:0]];

endmodule
