module fip_rx_cell
  import fip_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         lane_enable,
  input  logic         plane_down,
  input  logic         word_valid,
  input  logic [65:0]  word_data,
  output logic         cell_valid,
  output logic [511:0] cell_data,
  output logic         event_valid,
  output logic [3:0]   event_source,
  output logic [3:0]   event_request_dest,
  output logic [4:0]   event_request_count,
  output logic [3:0]   event_grant_target,
  output logic [4:0]   event_grant_count,
  output logic         event_restart,
  output logic         crc8_error,
  output logic         crc16_error
);

  // the crcs as xor masks over their inputs, so that each bit becomes a
  // balanced tree rather than the chain of the bit-serial form
  function automatic logic [15:0] crc16_step(input logic [15:0] crc_in, input logic [63:0] data);
    logic [15:0] crc;
    crc = crc_in;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (crc[15] ^ data[bit_index]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0][55:0] crc8_masks();
    logic [7:0][55:0] masks;
    logic [7:0]       column;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      column = crc8_56(56'(1) << bit_index);
      for (int out = 0; out < 8; out++) begin
        masks[out][bit_index] = column[out];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][63:0] crc16_data_masks();
    logic [15:0][63:0] masks;
    logic [15:0]       column;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = crc16_step(16'd0, 64'(1) << bit_index);
      for (int out = 0; out < 16; out++) begin
        masks[out][bit_index] = column[out];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] crc16_state_masks();
    logic [15:0][15:0] masks;
    logic [15:0]       column;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      column = crc16_step(16'(1) << bit_index, 64'd0);
      for (int out = 0; out < 16; out++) begin
        masks[out][bit_index] = column[out];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][55:0]  CRC8_MASK = crc8_masks();
  localparam logic [15:0][63:0] CRC16_DATA_MASK = crc16_data_masks();
  localparam logic [15:0][15:0] CRC16_STATE_MASK = crc16_state_masks();
  localparam logic [15:0]       CRC16_START = crc16_step(16'hFFFF, 64'd0);

  // block decode
  logic [63:0] block;
  logic        data_block;
  logic        control_block;
  logic        invalid_block;
  logic        idle_block;
  logic [7:0]  crc8_value;
  logic        crc8_pass;

  assign block = word_data[63:0];
  assign data_block = word_valid && word_data[65:64] == SYNC_DATA;
  assign control_block = word_valid && word_data[65:64] == SYNC_CONTROL;
  assign invalid_block = word_valid && word_data[65:64] != SYNC_DATA && word_data[65:64] != SYNC_CONTROL;
  assign idle_block = control_block && block[IDLE_TYPE_MSB:IDLE_TYPE_LSB] == TYPE_IDLE;

  always_comb begin
    for (int out = 0; out < 8; out++) begin
      crc8_value[out] = ^(block[63:8] & CRC8_MASK[out]);
    end
  end

  assign crc8_pass = crc8_value == block[HDR_CRC8_MSB:HDR_CRC8_LSB];

  // cell framing
  logic        synced;
  logic [2:0]  position;
  logic        cell_ok;
  logic [15:0] crc16_shifted;
  logic [15:0] crc16_data;
  logic        header_word;
  logic        payload_word;
  logic        last_word;
  logic [15:0] crc16_next;
  logic [15:0] crc16_next_shifted;
  logic [15:0] header_crc16;
  logic        crc16_pass;

  assign header_word = data_block && synced && position == 3'd0;
  assign payload_word = data_block && position != 3'd0;
  assign last_word = payload_word && position == 3'd7;

  // the running crc is kept already shifted through the next 64 bits, which
  // takes the state term off the path to cell_valid
  always_comb begin
    for (int out = 0; out < 16; out++) begin
      crc16_data[out] = ^(block & CRC16_DATA_MASK[out]);
    end
  end

  assign crc16_next = crc16_shifted ^ crc16_data;

  always_comb begin
    for (int out = 0; out < 16; out++) begin
      crc16_next_shifted[out] = ^(crc16_next & CRC16_STATE_MASK[out]);
    end
  end
  assign crc16_pass = crc16_next == header_crc16;

  always_ff @(posedge clk) begin
    if (!reset_n || !lane_enable) begin
      synced <= 1'b0;
      position <= 3'd0;
      cell_ok <= 1'b0;
      cell_valid <= 1'b0;
      event_valid <= 1'b0;
      crc8_error <= 1'b0;
      crc16_error <= 1'b0;
    end else begin
      // while the plane is marked down the framing runs on, but nothing is
      // delivered or counted, and a cell with a block from that time is
      // dropped without an error
      cell_valid <= last_word && cell_ok && crc16_pass && !plane_down;
      crc16_error <= last_word && cell_ok && !crc16_pass && !plane_down;
      event_valid <= (header_word || idle_block) && crc8_pass && !plane_down;
      crc8_error <= !plane_down
                 && (((header_word || idle_block) && !crc8_pass)
                  || invalid_block
                  || (control_block && position != 3'd0 && cell_ok));

      // a control block ends a broken cell and marks the start of the next.
      // after an invalid block, data is ignored until the next control block
      if (control_block) begin
        synced <= 1'b1;
        position <= 3'd0;
      end else if (invalid_block) begin
        synced <= 1'b0;
        position <= 3'd0;
      end else if (header_word || payload_word) begin
        position <= position + 1'b1;
      end

      if (header_word) begin
        cell_ok <= crc8_pass && !plane_down;
      end else if (payload_word && plane_down) begin
        cell_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      crc16_shifted <= CRC16_START;
    end else if (payload_word) begin
      crc16_shifted <= crc16_next_shifted;
    end
  end

  // header fields, loaded every cycle and used with event_valid
  always_ff @(posedge clk) begin
    if (control_block) begin
      event_source <= block[IDLE_SOURCE_MSB:IDLE_SOURCE_LSB];
      event_request_dest <= block[IDLE_REQ_DEST_MSB:IDLE_REQ_DEST_LSB];
      event_request_count <= block[IDLE_REQ_COUNT_MSB:IDLE_REQ_COUNT_LSB];
      event_grant_target <= block[IDLE_GRANT_TARGET_MSB:IDLE_GRANT_TARGET_LSB];
      event_grant_count <= block[IDLE_GRANT_COUNT_MSB:IDLE_GRANT_COUNT_LSB];
      event_restart <= block[IDLE_RESTART];
    end else begin
      event_source <= block[HDR_SOURCE_MSB:HDR_SOURCE_LSB];
      event_request_dest <= block[HDR_REQ_DEST_MSB:HDR_REQ_DEST_LSB];
      event_request_count <= block[HDR_REQ_COUNT_MSB:HDR_REQ_COUNT_LSB];
      event_grant_target <= block[HDR_GRANT_TARGET_MSB:HDR_GRANT_TARGET_LSB];
      event_grant_count <= block[HDR_GRANT_COUNT_MSB:HDR_GRANT_COUNT_LSB];
      event_restart <= 1'b0;
    end
  end

  // cell register
  //
  // the merge may take a finished cell up to three cycles after cell_valid,
  // while the next cell's first words can already arrive, so words 0 to 2
  // wait in staging registers and enter the cell with word 3
  logic [2:0][63:0] staging;
  logic [2:0]       staging_clk;
  logic [4:0]       part_clk;
  logic [4:0]       part_enable;

  assign header_crc16 = staging[0][HDR_CRC16_MSB:HDR_CRC16_LSB];

  for (genvar index = 0; index < 3; index++) begin : g_staging

    logic [63:0] value;

    fip_clock_gate u_gate (
      .clk(clk),
      .enable(data_block && position == 3'(index)),
      .test_enable(test_enable),
      .gated_clk(staging_clk[index])
    );

    always_ff @(posedge staging_clk[index]) begin
      value <= block;
    end

    assign staging[index] = value;

  end

  assign part_enable[0] = data_block && position == 3'd3;
  assign part_enable[1] = data_block && position == 3'd4;
  assign part_enable[2] = data_block && position == 3'd5;
  assign part_enable[3] = data_block && position == 3'd6;
  assign part_enable[4] = data_block && position == 3'd7;

  for (genvar index = 0; index < 5; index++) begin : g_part

    fip_clock_gate u_gate (
      .clk(clk),
      .enable(part_enable[index]),
      .test_enable(test_enable),
      .gated_clk(part_clk[index])
    );

  end

  logic [255:0]     cell_head;
  logic [3:0][63:0] cell_tail;

  always_ff @(posedge part_clk[0]) begin
    cell_head <= {staging[0], staging[1], staging[2], block};
  end

  for (genvar index = 1; index < 5; index++) begin : g_word

    logic [63:0] value;

    always_ff @(posedge part_clk[index]) begin
      value <= block;
    end

    assign cell_tail[4 - index] = value;

  end

  assign cell_data = {cell_head, cell_tail};

endmodule
