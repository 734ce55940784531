package fip_pkg;

  // fabric
  localparam int PORTS = 16;
  localparam int LANES = 4;
  localparam int PORT_BITS = 4;

  // cells
  localparam int CELL_BITS = 512;
  localparam int HEADER_BITS = 64;
  localparam int PAYLOAD_BYTES = 56;
  localparam int PAYLOAD_BITS = 448;
  localparam int BLOCKS_PER_CELL = 8;
  localparam int SEQ_BITS = 6;
  localparam int TOTAL_BITS = 5;
  localparam int LENGTH_BITS = 6;
  localparam int WINDOW = 16;
  localparam int MAX_OUTSTANDING = 15;

  // cell buffer
  localparam int CELL_ADDRESS_BITS = 9;

  // lane blocks
  localparam int BLOCK_BITS = 66;
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_BARE_IDLE = 8'h2D;
  localparam logic [7:0] TYPE_MARKER = 8'h4B;
  localparam logic [55:0] MARKER_PATTERN = 56'hA5_C3_96_5A_3C_69_0F;
  localparam int FRAME_BLOCKS = 2048;
  localparam int TX_FIFO_DEPTH = 16;

  // restart sequence, in core cycles
  localparam int RESTART_FLAG_CYCLES = 2560;
  localparam int RESTART_QUIET_CYCLES = 1024;

  // cell header fields
  localparam int HDR_DEST_MSB = 63;
  localparam int HDR_DEST_LSB = 60;
  localparam int HDR_SOURCE_MSB = 59;
  localparam int HDR_SOURCE_LSB = 56;
  localparam int HDR_SEQ_MSB = 55;
  localparam int HDR_SEQ_LSB = 50;
  localparam int HDR_START = 49;
  localparam int HDR_LENGTH_MSB = 48;
  localparam int HDR_LENGTH_LSB = 43;
  localparam int HDR_END = 42;
  localparam int HDR_REQ_DEST_MSB = 41;
  localparam int HDR_REQ_DEST_LSB = 38;
  localparam int HDR_REQ_COUNT_MSB = 37;
  localparam int HDR_REQ_COUNT_LSB = 33;
  localparam int HDR_GRANT_TARGET_MSB = 32;
  localparam int HDR_GRANT_TARGET_LSB = 29;
  localparam int HDR_GRANT_COUNT_MSB = 28;
  localparam int HDR_GRANT_COUNT_LSB = 24;
  localparam int HDR_CRC16_MSB = 23;
  localparam int HDR_CRC16_LSB = 8;
  localparam int HDR_CRC8_MSB = 7;
  localparam int HDR_CRC8_LSB = 0;

  // idle block fields
  localparam int IDLE_TYPE_MSB = 63;
  localparam int IDLE_TYPE_LSB = 56;
  localparam int IDLE_SOURCE_MSB = 55;
  localparam int IDLE_SOURCE_LSB = 52;
  localparam int IDLE_REQ_DEST_MSB = 51;
  localparam int IDLE_REQ_DEST_LSB = 48;
  localparam int IDLE_REQ_COUNT_MSB = 47;
  localparam int IDLE_REQ_COUNT_LSB = 43;
  localparam int IDLE_GRANT_TARGET_MSB = 42;
  localparam int IDLE_GRANT_TARGET_LSB = 39;
  localparam int IDLE_GRANT_COUNT_MSB = 38;
  localparam int IDLE_GRANT_COUNT_LSB = 34;
  localparam int IDLE_RESTART = 33;
  localparam int IDLE_CRC8_MSB = 7;
  localparam int IDLE_CRC8_LSB = 0;

  // crc-8, polynomial 0x07, initial value 0, msb first
  function automatic logic [7:0] crc8_56(input logic [55:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int bit_index = 55; bit_index >= 0; bit_index--) begin
      if (crc[7] ^ data[bit_index]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // crc-16, polynomial 0x1021, initial value 0xffff, msb first
  function automatic logic [15:0] crc16_448(input logic [447:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int bit_index = 447; bit_index >= 0; bit_index--) begin
      if (crc[15] ^ data[bit_index]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // reorder to reassembler delivery kinds
  localparam logic [1:0] DELIVER_CELL = 2'd0;
  localparam logic [1:0] DELIVER_LOST = 2'd1;
  localparam logic [1:0] DELIVER_RESTART = 2'd2;

  // ports numbered above the given one
  function automatic logic [PORTS-1:0] ports_after(input logic [PORT_BITS-1:0] last);
    logic [PORTS-1:0] later;
    for (int index = 0; index < PORTS; index++) begin
      later[index] = index > int'(last);
    end
    return later;
  endfunction

  // one-hot pick of the first request among the later ports, else the first
  function automatic logic [PORTS-1:0] round_robin_pick(
    input logic [PORTS-1:0] request,
    input logic [PORTS-1:0] later
  );
    logic [PORTS-1:0] search;
    search = (|(request & later)) ? (request & later) : request;
    return search & (~search + 1'b1);
  endfunction

  function automatic logic [PORT_BITS-1:0] port_index(input logic [PORTS-1:0] one_hot);
    logic [PORT_BITS-1:0] index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (one_hot[port]) begin
        index = index | PORT_BITS'(port);
      end
    end
    return index;
  endfunction

endpackage
