module fip_segmenter
  import fip_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         ing_pkt_valid,
  output logic         ing_pkt_ready,
  input  logic [127:0] ing_pkt_data,
  input  logic         ing_pkt_sop,
  input  logic         ing_pkt_eop,
  input  logic [3:0]   ing_pkt_bytes,
  input  logic [3:0]   ing_pkt_dest,
  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [3:0]   cell_dest,
  output logic [511:0] cell_data
);

  localparam int WORDS = PAYLOAD_BYTES / 8;
  localparam int HELD_WORDS = WORDS - 1;

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [3:0]   dest;
  } beat_t;

  // crc-16 of one 64-bit word, msb first, as in crc16_448
  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [63:0] word);
    logic [15:0] crc;
    crc = crc_in;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (crc[15] ^ word[bit_index]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // constant matrices keep every crc bit a single balanced xor tree, where
  // shift loops gave chains of several hundred gates
  typedef logic [15:0][63:0] word_matrix_t;
  typedef logic [WORDS-1:0][15:0][15:0] zero_matrix_t;

  function automatic word_matrix_t make_word_matrix();
    word_matrix_t matrix;
    logic [15:0]  column;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      column = crc16_word(16'h0000, 64'd1 << input_bit);
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic zero_matrix_t make_zero_matrix();
    zero_matrix_t matrix;
    logic [15:0]  column;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      column = 16'd1 << input_bit;
      for (int distance = 0; distance < WORDS; distance++) begin
        for (int output_bit = 0; output_bit < 16; output_bit++) begin
          matrix[distance][output_bit][input_bit] = column[output_bit];
        end
        column = crc16_word(column, 64'd0);
      end
    end
    return matrix;
  endfunction

  localparam word_matrix_t WORD_MATRIX = make_word_matrix();
  localparam zero_matrix_t ZERO_MATRIX = make_zero_matrix();

  // crc term of one word, with a zero start
  function automatic logic [15:0] crc16_term(input logic [63:0] word);
    logic [15:0] term;
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      term[output_bit] = ^(word & WORD_MATRIX[output_bit]);
    end
    return term;
  endfunction

  // term of a word placed distance words before the payload end
  function automatic logic [15:0] crc16_weight(input logic [15:0] term, input logic [2:0] distance);
    logic [15:0] weighted;
    weighted = '0;
    for (int step = 0; step < WORDS; step++) begin
      if (distance == 3'(step)) begin
        for (int output_bit = 0; output_bit < 16; output_bit++) begin
          weighted[output_bit] = ^(term & ZERO_MATRIX[step][output_bit]);
        end
      end
    end
    return weighted;
  endfunction

  // the crc of a payload is this constant xor the weighted word terms
  localparam logic [15:0] CRC_OF_ZEROS = crc16_448('0);

  // input fifo
  // two entries, so that ing_pkt_ready can come from a flip-flop and still
  // take a beat in every cycle
  beat_t      fifo_first;
  beat_t      fifo_second;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic       fifo_push;
  logic       fifo_pop;
  logic       fifo_load [2];
  logic       fifo_clock [2];
  beat_t      fifo_in;

  assign fifo_push = ing_pkt_valid & ing_pkt_ready;
  assign fifo_in = '{data: ing_pkt_data, sop: ing_pkt_sop, eop: ing_pkt_eop, bytes: ing_pkt_bytes, dest: ing_pkt_dest};

  always_comb begin
    fifo_count_next = fifo_count;
    if (fifo_push & ~fifo_pop) begin
      fifo_count_next = fifo_count + 2'd1;
    end else if (~fifo_push & fifo_pop) begin
      fifo_count_next = fifo_count - 2'd1;
    end
  end

  assign fifo_load[0] = (fifo_push & ((fifo_count == 2'd0) | (fifo_count == 2'd1 & fifo_pop))) | (fifo_pop & fifo_count == 2'd2);
  assign fifo_load[1] = fifo_push & ((fifo_count == 2'd1 & ~fifo_pop) | (fifo_count == 2'd2 & fifo_pop));

  logic fifo_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= '0;
      fifo_room <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_room <= fifo_count_next != 2'd2;
    end
  end

  // no beat is taken in the first cycle of a reset
  assign ing_pkt_ready = fifo_room & reset_n;

  for (genvar entry = 0; entry < 2; entry++) begin : g_fifo_gate
    fip_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_load[entry]),
      .test_enable(test_enable),
      .gated_clk(fifo_clock[entry])
    );
  end

  always_ff @(posedge fifo_clock[0]) begin
    if (fifo_count == 2'd2) begin
      fifo_first <= fifo_second;
    end else begin
      fifo_first <= fifo_in;
    end
  end

  always_ff @(posedge fifo_clock[1]) begin
    fifo_second <= fifo_in;
  end

  // beat stage with byte mask and crc terms
  logic         beat_valid;
  logic         beat_take;
  logic         beat_clock;
  logic [63:0]  beat_word [2];
  logic [15:0]  beat_crc [2];
  logic         beat_two_words;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic [3:0]   beat_dest;
  logic [4:0]   head_bytes;
  logic [127:0] head_mask;
  logic [127:0] head_data;

  assign fifo_pop = (fifo_count != 2'd0) & (~beat_valid | beat_take);

  always_comb begin
    head_bytes = 5'd16;
    if (fifo_first.eop & fifo_first.bytes != 4'd0) begin
      head_bytes = {1'b0, fifo_first.bytes};
    end
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      head_mask[127 - 8 * byte_index -: 8] = {8{5'(byte_index) < head_bytes}};
    end
    head_data = fifo_first.data & head_mask;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else if (fifo_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  fip_clock_gate u_beat_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(test_enable),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_word[0] <= head_data[127:64];
    beat_word[1] <= head_data[63:0];
    beat_crc[0] <= crc16_term(head_data[127:64]);
    beat_crc[1] <= crc16_term(head_data[63:0]);
    beat_two_words <= head_bytes > 5'd8;
    beat_sop <= fifo_first.sop;
    beat_eop <= fifo_first.eop;
    beat_bytes <= head_bytes;
    beat_dest <= fifo_first.dest;
  end

  // assembly state
  logic [63:0] held_word [HELD_WORDS];
  logic [2:0]  position;
  logic [15:0] partial_crc;
  logic        held_start;
  logic [3:0]  held_dest;
  logic        flush_pending;
  logic [5:0]  flush_length;

  // completion and stall
  logic        output_free;
  logic        beat_completes;
  logic        beat_splits;
  logic        cell_load;
  logic [3:0]  beat_span_end;
  logic [15:0] beat_crc_term;

  assign output_free = ~cell_valid | cell_ready;
  assign beat_span_end = {1'b0, position} + (beat_two_words ? 4'd2 : 4'd1);
  assign beat_completes = beat_eop | (beat_span_end >= 4'(WORDS));
  assign beat_splits = (position == 3'(WORDS - 1)) & beat_two_words;
  assign beat_take = beat_valid & ~flush_pending & (~beat_completes | output_free);
  assign cell_load = output_free & (flush_pending | (beat_valid & beat_completes));

  always_comb begin
    beat_crc_term = crc16_weight(beat_crc[0], 3'(WORDS - 1) - position);
    if (beat_two_words & ~beat_splits) begin
      beat_crc_term = beat_crc_term ^ crc16_weight(beat_crc[1], 3'(WORDS - 2) - position);
    end
  end

  // next cell words, zero past the last byte
  logic [63:0] merged_word [WORDS];

  always_comb begin
    for (int word_index = 0; word_index < WORDS; word_index++) begin
      merged_word[word_index] = '0;
      if (3'(word_index) < position) begin
        merged_word[word_index] = held_word[word_index % HELD_WORDS];
      end else if (~flush_pending & 3'(word_index) == position) begin
        merged_word[word_index] = beat_word[0];
      end else if (~flush_pending & beat_two_words & 3'(word_index) == position + 3'd1) begin
        merged_word[word_index] = beat_word[1];
      end
    end
  end

  // held words, one clock gate each
  logic held_load [HELD_WORDS];
  logic held_clock [HELD_WORDS];

  for (genvar word = 0; word < HELD_WORDS; word++) begin : g_held

    logic [63:0] word_value;

    always_comb begin
      held_load[word] = 1'b0;
      if (beat_take & ~beat_completes) begin
        held_load[word] = (3'(word) == position) | (beat_two_words & 3'(word) == position + 3'd1);
      end
      if (word == 0 && beat_take && beat_splits) begin
        held_load[word] = 1'b1;
      end
    end

    fip_clock_gate u_gate (
      .clk(clk),
      .enable(held_load[word]),
      .test_enable(test_enable),
      .gated_clk(held_clock[word])
    );

    always_ff @(posedge held_clock[word]) begin
      if (3'(word) == position) begin
        word_value <= beat_word[0];
      end else begin
        word_value <= beat_word[1];
      end
    end

    assign held_word[word] = word_value;

  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      partial_crc <= '0;
      held_start <= 1'b0;
      held_dest <= '0;
      flush_pending <= 1'b0;
      flush_length <= '0;
    end else if (flush_pending) begin
      if (output_free) begin
        position <= '0;
        partial_crc <= '0;
        flush_pending <= 1'b0;
      end
    end else if (beat_take) begin
      if (beat_sop) begin
        held_dest <= beat_dest;
      end
      if (beat_splits) begin
        position <= 3'd1;
        partial_crc <= crc16_weight(beat_crc[1], 3'(WORDS - 1));
        held_start <= 1'b0;
        flush_pending <= beat_eop;
        flush_length <= 6'(beat_bytes - 5'd8);
      end else if (beat_completes) begin
        position <= '0;
        partial_crc <= '0;
        held_start <= 1'b0;
      end else begin
        position <= beat_span_end[2:0];
        partial_crc <= partial_crc ^ beat_crc_term;
        held_start <= held_start | beat_sop;
      end
    end
  end

  // cell register
  logic         cell_clock;
  logic [447:0] cell_payload;
  logic         cell_start;
  logic [5:0]   cell_length;
  logic         cell_end;
  logic [15:0]  cell_crc;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_valid <= 1'b0;
    end else if (cell_load) begin
      cell_valid <= 1'b1;
    end else if (cell_ready) begin
      cell_valid <= 1'b0;
    end
  end

  fip_clock_gate u_cell_gate (
    .clk(clk),
    .enable(cell_load),
    .test_enable(test_enable),
    .gated_clk(cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    for (int word_index = 0; word_index < WORDS; word_index++) begin
      cell_payload[447 - 64 * word_index -: 64] <= merged_word[word_index];
    end
    if (flush_pending) begin
      cell_dest <= held_dest;
      cell_start <= 1'b0;
      cell_length <= flush_length;
      cell_end <= 1'b1;
      cell_crc <= CRC_OF_ZEROS ^ partial_crc;
    end else begin
      cell_dest <= beat_sop ? beat_dest : held_dest;
      cell_start <= beat_sop | held_start;
      cell_length <= 6'(PAYLOAD_BYTES);
      if (beat_eop & ~beat_splits) begin
        cell_length <= 6'({position, 3'b000} + {1'b0, beat_bytes});
      end
      cell_end <= beat_eop & ~beat_splits;
      cell_crc <= CRC_OF_ZEROS ^ partial_crc ^ beat_crc_term;
    end
  end

  always_comb begin
    cell_data = '0;
    cell_data[447:0] = cell_payload;
    cell_data[PAYLOAD_BITS + HDR_DEST_MSB : PAYLOAD_BITS + HDR_DEST_LSB] = cell_dest;
    cell_data[PAYLOAD_BITS + HDR_START] = cell_start;
    cell_data[PAYLOAD_BITS + HDR_LENGTH_MSB : PAYLOAD_BITS + HDR_LENGTH_LSB] = cell_length;
    cell_data[PAYLOAD_BITS + HDR_END] = cell_end;
    cell_data[PAYLOAD_BITS + HDR_CRC16_MSB : PAYLOAD_BITS + HDR_CRC16_LSB] = cell_crc;
  end

endmodule
