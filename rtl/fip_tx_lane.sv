module fip_tx_lane
  import fip_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  tx_reset_core_n,
  input  logic                  tx_enable,
  input  logic                  tx_clk,
  input  logic                  tx_reset_n,
  input  logic                  core_reset_tx_n,
  input  logic                  test_enable,
  input  logic [PORT_BITS-1:0]  own_source,
  input  logic                  cell_valid,
  input  logic [CELL_BITS-1:0]  cell_data,
  input  logic [SEQ_BITS-1:0]   cell_seq,
  output logic                  cell_credit,
  output logic                  lane_up,
  input  logic [PORT_BITS-1:0]  tx_request_dest,
  input  logic [TOTAL_BITS-1:0] tx_request_count,
  input  logic [PORT_BITS-1:0]  tx_grant_target,
  input  logic [TOTAL_BITS-1:0] tx_grant_count,
  input  logic                  tx_restart,
  output logic                  field_take,
  output logic [BLOCK_BITS-1:0] tx_data
);

  localparam int POINTER_BITS = $clog2(TX_FIFO_DEPTH) + 1;
  localparam int BLOCK_INDEX_BITS = $clog2(BLOCKS_PER_CELL);
  localparam int SLOT_BITS = $clog2(FRAME_BLOCKS);
  localparam int PAYLOAD_END = CELL_BITS - HEADER_BITS;
  localparam int LAST_CELL_START = FRAME_BLOCKS - BLOCKS_PER_CELL;

  // an idle block is written only while the core sees fewer blocks than
  // this in the fifo, so a new cell waits behind two idle blocks at most
  localparam int IDLE_LEVEL = 2;

  // crc-8 as one xor tree per bit; the bit-serial form in the package
  // synthesizes as a chain of a dozen gates
  function automatic logic [7:0][55:0] crc8_terms();
    logic [7:0][55:0] terms;
    for (int data_index = 0; data_index < 56; data_index++) begin
      logic [7:0] column;
      column = crc8_56(56'(1) << data_index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        terms[bit_index][data_index] = column[bit_index];
      end
    end
    return terms;
  endfunction

  localparam logic [7:0][55:0] CRC8_TERMS = crc8_terms();

  function automatic logic [7:0] crc8_tree(input logic [55:0] data);
    logic [7:0] crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc[bit_index] = ^(data & CRC8_TERMS[bit_index]);
    end
    return crc;
  endfunction

  localparam logic [BLOCK_BITS-1:0] MARKER_BLOCK = {SYNC_CONTROL, TYPE_MARKER, MARKER_PATTERN};
  localparam logic [BLOCK_BITS-1:0] BARE_IDLE_BLOCK = {SYNC_CONTROL, TYPE_BARE_IDLE, 56'h0};

  logic fifo_write_reset_n;
  logic fifo_read_reset_n;

  assign fifo_write_reset_n = core_reset_n && tx_reset_core_n;
  assign fifo_read_reset_n = tx_reset_n && core_reset_tx_n;

  // input register
  logic                 input_clk;
  logic                 input_full;
  logic [CELL_BITS-1:0] input_cell;
  logic [SEQ_BITS-1:0]  input_seq;
  logic                 transfer;

  fip_clock_gate u_input_gate (
    .clk(core_clk),
    .enable(cell_valid),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_cell <= cell_data;
    input_seq <= cell_seq;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      input_full <= 1'b0;
      cell_credit <= 1'b0;
      lane_up <= 1'b0;
    end else begin
      input_full <= cell_valid || (input_full && !transfer);
      cell_credit <= transfer;
      lane_up <= tx_enable;
    end
  end

  // fields carried by headers and idle blocks, registered so that both
  // crc-8 trees start at a local flop
  logic [IDLE_SOURCE_MSB:IDLE_RESTART] carried_fields;

  always_ff @(posedge core_clk) begin
    carried_fields <= {own_source, tx_request_dest, tx_request_count, tx_grant_target, tx_grant_count, tx_restart};
  end

  // header completion
  logic [HEADER_BITS-1:0] header;

  always_comb begin
    header = input_cell[CELL_BITS-1 -: HEADER_BITS];
    header[HDR_SOURCE_MSB:HDR_SOURCE_LSB] = carried_fields[IDLE_SOURCE_MSB:IDLE_SOURCE_LSB];
    header[HDR_SEQ_MSB:HDR_SEQ_LSB] = input_seq;
    header[HDR_REQ_DEST_MSB:HDR_GRANT_COUNT_LSB] = carried_fields[IDLE_REQ_DEST_MSB:IDLE_GRANT_COUNT_LSB];
    header[HDR_CRC8_MSB:HDR_CRC8_LSB] = crc8_tree(header[HEADER_BITS-1:HDR_CRC8_MSB+1]);
  end

  // serializer register, header in the top block, sent first
  logic                                         serial_load;
  logic                                         serial_clk;
  logic                                         serial_full;
  logic [BLOCK_INDEX_BITS-1:0]                  serial_index;
  logic [BLOCKS_PER_CELL-1:0][HEADER_BITS-1:0]  serial_cell;

  fip_clock_gate u_serial_gate (
    .clk(core_clk),
    .enable(serial_load),
    .test_enable(test_enable),
    .gated_clk(serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    serial_cell <= {header, input_cell[PAYLOAD_END-1:0]};
  end

  // idle block
  logic [HEADER_BITS-1:0] idle_block;

  always_comb begin
    idle_block = '0;
    idle_block[IDLE_TYPE_MSB:IDLE_TYPE_LSB] = TYPE_IDLE;
    idle_block[IDLE_SOURCE_MSB:IDLE_RESTART] = carried_fields;
    idle_block[IDLE_CRC8_MSB:IDLE_CRC8_LSB] = crc8_tree(idle_block[HEADER_BITS-1:IDLE_CRC8_MSB+1]);
  end

  // fifo write
  logic                    write_enable;
  logic                    write_cell;
  logic                    write_idle;
  logic                    last_block;
  logic [BLOCK_BITS-2:0]   write_data;
  logic [POINTER_BITS-1:0] write_used;
  logic                    write_full;

  assign write_cell = serial_full && !write_full;
  assign last_block = write_cell && serial_index == '0;
  assign write_idle = tx_enable && !serial_full && !input_full && write_used < POINTER_BITS'(IDLE_LEVEL);
  assign write_enable = write_cell || write_idle;

  // while the lane is held, a new cell goes straight through and is dropped,
  // so the scheduler gets its credit back. a cell already in the serializer
  // is written to its end, so the fifo never holds part of a cell.
  assign transfer = input_full && (!serial_full || last_block || !tx_enable);
  assign serial_load = transfer && tx_enable;
  // the fields go into a block in this cycle
  assign field_take = (serial_load || write_idle) && fifo_write_reset_n;

  // the two sync bits are complementary, so the fifo keeps one flag per
  // block, set for data blocks
  always_comb begin
    if (serial_full) begin
      write_data = {1'b1, serial_cell[serial_index]};
    end else begin
      write_data = {1'b0, idle_block};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!fifo_write_reset_n) begin
      serial_full <= 1'b0;
      serial_index <= '1;
    end else begin
      serial_full <= serial_load || (serial_full && !last_block);
      if (write_cell) begin
        serial_index <= serial_index - BLOCK_INDEX_BITS'(1);
      end
    end
  end

  // fifo
  logic                    read_enable;
  logic [BLOCK_BITS-2:0]   head_word;
  logic                    following_flag;
  logic [POINTER_BITS-1:0] following_used;

  fip_tx_fifo u_fifo (
    .write_clk(core_clk),
    .write_reset_n(fifo_write_reset_n),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_used(write_used),
    .write_full(write_full),
    .read_clk(tx_clk),
    .read_reset_n(fifo_read_reset_n),
    .read_enable(read_enable),
    .read_data(head_word),
    .following_flag(following_flag),
    .following_used(following_used)
  );

  // block choice, made one cycle ahead so that the output register is
  // steered by flops; slot is the frame slot of the block being chosen
  logic [SLOT_BITS-1:0]        slot;
  logic [BLOCK_INDEX_BITS-1:0] cell_left;
  logic                        choose_marker;
  logic                        choose_fifo;
  logic                        marker_slot;
  logic                        continue_cell;
  logic                        start_cell;
  logic                        send_idle;

  assign marker_slot = slot == '0;
  assign continue_cell = !marker_slot && cell_left != '0;
  assign start_cell = !marker_slot && cell_left == '0 && following_flag
                      && following_used >= POINTER_BITS'(BLOCKS_PER_CELL)
                      && slot <= SLOT_BITS'(LAST_CELL_START);
  assign send_idle = !marker_slot && cell_left == '0 && !following_flag
                     && following_used != '0;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      slot <= SLOT_BITS'(1);
      choose_marker <= 1'b1;
    end else begin
      slot <= slot + SLOT_BITS'(1);
      choose_marker <= marker_slot;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!fifo_read_reset_n) begin
      cell_left <= '0;
      choose_fifo <= 1'b0;
    end else begin
      choose_fifo <= continue_cell || start_cell || send_idle;
      if (start_cell) begin
        cell_left <= BLOCK_INDEX_BITS'(BLOCKS_PER_CELL - 1);
      end else if (continue_cell) begin
        cell_left <= cell_left - BLOCK_INDEX_BITS'(1);
      end
    end
  end

  assign read_enable = choose_fifo && fifo_read_reset_n;

  // output register
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      tx_data <= '0;
    end else if (choose_marker) begin
      tx_data <= MARKER_BLOCK;
    end else if (read_enable) begin
      tx_data <= {head_word[HEADER_BITS] ? SYNC_DATA : SYNC_CONTROL, head_word[HEADER_BITS-1:0]};
    end else begin
      tx_data <= BARE_IDLE_BLOCK;
    end
  end

  // checks, off until the reset synchronizers have flushed
  input_overrun: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    !(cell_valid && input_full && !transfer));

  cell_across_marker: assert property (@(posedge tx_clk) disable iff (fifo_read_reset_n !== 1'b1)
    !(marker_slot && cell_left != '0));

  fifo_underrun: assert property (@(posedge tx_clk) disable iff (fifo_read_reset_n !== 1'b1)
    !(choose_fifo && following_used == '1));

endmodule
