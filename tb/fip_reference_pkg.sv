package fip_reference_pkg;

  localparam int PORTS = 16;
  localparam int LANES = 4;
  localparam int PAYLOAD_BYTES = 56;
  localparam int BLOCKS_PER_CELL = 8;
  localparam int FRAME_BLOCKS = 2048;
  localparam int WINDOW = 16;
  localparam int MAX_REQUESTED = 15;
  localparam int RESTART_FLAG_CYCLES = 2560;
  localparam int RESTART_QUIET_CYCLES = 1024;
  localparam int DEFAULT_LOSS_TIMEOUT = 2048;
  localparam logic [31:0] PORT_ID_VALUE = 32'h4649_5001;

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_MARKER = 8'h4B;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_BARE_IDLE = 8'h2D;
  localparam logic [55:0] MARKER_PATTERN = 56'hA5C3965A3C690F;

  // cell fates, as the fabric saw them
  localparam int FATE_SENT = 0;
  localparam int FATE_LOST = 1;
  localparam int FATE_MAYBE = 2;

  // failure reporting
  int failures;
  int failure_limit = 20;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %0t ns: %s", $realtime, reason);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // crc tables
  byte unsigned crc8_table[256];
  shortint unsigned crc16_table[256];
  bit tables_ready;

  function automatic void build_tables();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] crc8;
      logic [15:0] crc16;
      crc8 = value[7:0];
      for (int step = 0; step < 8; step++) begin
        crc8 = crc8[7] ? {crc8[6:0], 1'b0} ^ 8'h07 : {crc8[6:0], 1'b0};
      end
      crc8_table[value] = crc8;
      crc16 = {value[7:0], 8'h00};
      for (int step = 0; step < 8; step++) begin
        crc16 = crc16[15] ? {crc16[14:0], 1'b0} ^ 16'h1021 : {crc16[14:0], 1'b0};
      end
      crc16_table[value] = crc16;
    end
    tables_ready = 1;
  endfunction

  function automatic logic [7:0] crc8_of(logic [55:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 6; index >= 0; index--) begin
      crc = crc8_table[crc ^ bits[index*8 +: 8]];
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_of(logic [447:0] payload);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 55; index >= 0; index--) begin
      crc = {crc[7:0], 8'h00} ^ crc16_table[crc[15:8] ^ payload[index*8 +: 8]];
    end
    return crc;
  endfunction

  // check values of the two standard crcs over "123456789"
  function automatic void check_crc_functions();
    logic [15:0] crc16;
    logic [7:0] crc8;
    byte unsigned text[9];
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc16 = 16'hFFFF;
    crc8 = 8'h00;
    foreach (text[index]) begin
      crc16 = {crc16[7:0], 8'h00} ^ crc16_table[crc16[15:8] ^ text[index]];
      crc8 = crc8_table[crc8 ^ text[index]];
    end
    if (crc16 != 16'h29B1 || crc8 != 8'hF4) begin
      fail($sformatf("reference crc self-check gave %04h and %02h", crc16, crc8));
    end
  endfunction

  // block builders
  function automatic logic [65:0] marker_block();
    return {SYNC_CONTROL, TYPE_MARKER, MARKER_PATTERN};
  endfunction

  function automatic logic [65:0] bare_idle_block();
    return {SYNC_CONTROL, TYPE_BARE_IDLE, 56'h0};
  endfunction

  function automatic logic [65:0] idle_block(int source, int request_dest, int request_total,
                                              int grant_target, int grant_total, bit restart);
    logic [63:0] bits;
    bits = '0;
    bits[63:56] = TYPE_IDLE;
    bits[55:52] = source[3:0];
    bits[51:48] = request_dest[3:0];
    bits[47:43] = request_total[4:0];
    bits[42:39] = grant_target[3:0];
    bits[38:34] = grant_total[4:0];
    bits[33] = restart;
    bits[7:0] = crc8_of(bits[63:8]);
    return {SYNC_CONTROL, bits};
  endfunction

  typedef class packet;

  class cell_record;
    int dest;
    int source;
    int seq;
    bit start;
    bit last;
    int length;
    logic [447:0] payload;
    logic [15:0] crc16;
    int request_dest;
    int request_total;
    int grant_target;
    int grant_total;
    // bench bookkeeping
    packet owner;
    int index;
    int lane;
    int fate;
    real extra_delay;
    int corrupt;
    bit relay;
    logic [63:0] relay_header;
    cell_record reference;
    int start_frame = -1;
    int start_slot;
    int forced_lane = -1;
    int peer_index = -1;
    bit duplicate;
    real sent_time;
    real emit_time;
    real last_block_time;

    function logic [63:0] header();
      logic [63:0] bits;
      if (relay) begin
        return relay_header;
      end
      bits = '0;
      bits[63:60] = dest[3:0];
      bits[59:56] = source[3:0];
      bits[55:50] = seq[5:0];
      bits[49] = start;
      bits[48:43] = length[5:0];
      bits[42] = last;
      bits[41:38] = request_dest[3:0];
      bits[37:33] = request_total[4:0];
      bits[32:29] = grant_target[3:0];
      bits[28:24] = grant_total[4:0];
      bits[23:8] = crc16;
      bits[7:0] = crc8_of(bits[63:8]);
      return bits;
    endfunction

    function bit same_content(cell_record other);
      return dest == other.dest && source == other.source && start == other.start &&
             last == other.last && length == other.length && payload == other.payload;
    endfunction

    function string describe();
      return $sformatf("cell %0d->%0d seq %0d start %0b end %0b length %0d", source, dest, seq,
                       start, last, length);
    endfunction
  endclass

  class packet;
    int source;
    int dest;
    int id;
    int length;
    byte unsigned data[];
    cell_record cells[$];
    bit tolerant;
    real enqueue_time;
    real first_beat_time;
    real done_time;
    bit delivered;

    function new(int source, int dest, int id, int length);
      this.source = source;
      this.dest = dest;
      this.id = id;
      this.length = length;
      data = new[length];
      foreach (data[index]) begin
        data[index] = $urandom();
      end
      data[0] = id[7:0];
      if (length > 1) begin
        data[1] = {source[3:0], id[11:8]};
      end
      segment();
    endfunction

    // cut into cells of 56 payload bytes
    function void segment();
      int count;
      count = (length + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
      for (int index = 0; index < count; index++) begin
        cell_record item;
        int first;
        item = new();
        first = index * PAYLOAD_BYTES;
        item.dest = dest;
        item.source = source;
        item.start = (index == 0);
        item.last = (index == count - 1);
        item.length = item.last ? length - first : PAYLOAD_BYTES;
        item.payload = '0;
        for (int position = 0; position < item.length; position++) begin
          item.payload[447 - 8*position -: 8] = data[first + position];
        end
        item.crc16 = crc16_of(item.payload);
        item.owner = this;
        item.index = index;
        item.fate = FATE_SENT;
        item.lane = -1;
        cells.push_back(item);
      end
    endfunction

    function int beats();
      return (length + 15) / 16;
    endfunction

    // a beat of the ingress or egress stream
    function void beat(int number, output logic [127:0] bits, output logic [3:0] bytes,
                       output bit sop, output bit eop);
      int count;
      int first;
      first = number * 16;
      count = length - first;
      if (count > 16) begin
        count = 16;
      end
      bits = '0;
      for (int position = 0; position < count; position++) begin
        bits[127 - 8*position -: 8] = data[first + position];
      end
      bytes = count[3:0];
      sop = (number == 0);
      eop = (number == beats() - 1);
    endfunction

    function bit any_fate(int fate);
      foreach (cells[index]) begin
        if (cells[index].fate == fate) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // may leave no trace on the egress stream
    function bit may_vanish(bit silent_drop);
      if (tolerant) begin
        return 1;
      end
      if (cells[0].fate != FATE_SENT) begin
        return 1;
      end
      return silent_drop && (any_fate(FATE_LOST) || any_fate(FATE_MAYBE));
    endfunction

    function bit must_vanish();
      return !tolerant && cells[0].fate == FATE_LOST;
    endfunction

    function bit may_finish_whole();
      return tolerant || !any_fate(FATE_LOST);
    endfunction

    // an error beat after this many data beats
    function bit may_end_after(int data_beats);
      if (tolerant) begin
        return 1;
      end
      for (int index = 1; index < cells.size(); index++) begin
        if (cells[index - 1].fate == FATE_LOST) begin
          return 0;
        end
        if ((7 * index) / 2 == data_beats) begin
          return cells[index].fate != FATE_SENT;
        end
      end
      return 0;
    endfunction

    function string describe();
      return $sformatf("packet %0d from %0d to %0d, %0d bytes", id, source, dest, length);
    endfunction

    function string trace();
      string text;
      text = "";
      foreach (cells[index]) begin
        text = {text, $sformatf(" [%0d: lane %0d fate %0d sent %0.1f at %0.1f]", index,
                                cells[index].lane, cells[index].fate, cells[index].sent_time,
                                cells[index].emit_time)};
      end
      return text;
    endfunction
  endclass

  // egress stream, one per source
  class egress_tracker;
    int source;
    packet expected[$];
    packet open;
    int beat;
    int packets_whole;
    int packets_cut;
    int packets_vanished;
    int cells_done;
    longint bytes;

    function new(int source);
      this.source = source;
    endfunction

    function bit first_beat_matches(packet item, logic [127:0] data, logic [3:0] bytes,
                                    bit eop);
      logic [127:0] want;
      logic [3:0] want_bytes;
      bit want_sop;
      bit want_eop;
      int count;
      item.beat(0, want, want_bytes, want_sop, want_eop);
      if (eop != want_eop || bytes != want_bytes) begin
        return 0;
      end
      count = (want_bytes == 0) ? 16 : want_bytes;
      for (int position = 0; position < count; position++) begin
        if (data[127 - 8*position -: 8] !== want[127 - 8*position -: 8]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void take(logic [127:0] data, logic [3:0] bytes, bit sop, bit eop, bit error,
                       bit silent_drop, real now);
      logic [127:0] want;
      logic [3:0] want_bytes;
      bit want_sop;
      bit want_eop;
      int count;

      // packet start
      if (open == null) begin
        if (!sop) begin
          fail($sformatf("source %0d: beat without sop outside a packet", source));
          return;
        end
        if (error) begin
          fail($sformatf("source %0d: error flag on a first beat", source));
          return;
        end
        while (expected.size() > 0) begin
          packet head;
          head = expected[0];
          if (head.must_vanish() ||
              (head.may_vanish(silent_drop) && !first_beat_matches(head, data, bytes, eop))) begin
            void'(expected.pop_front());
            packets_vanished++;
            continue;
          end
          break;
        end
        if (expected.size() == 0) begin
          fail($sformatf("source %0d: packet that was never sent (first byte %02h)", source,
                         data[127:120]));
          return;
        end
        if (!first_beat_matches(expected[0], data, bytes, eop)) begin
          fail($sformatf("source %0d: %s expected, the first beat starts %02h;%s", source,
                         expected[0].describe(), data[127:120], expected[0].trace()));
        end
        open = expected.pop_front();
        open.first_beat_time = now;
        beat = 0;
      end

      // cut packet
      if (error) begin
        if (!eop) begin
          fail($sformatf("source %0d: error flag without eop in %s", source, open.describe()));
        end else if (!open.may_end_after(beat)) begin
          fail($sformatf("source %0d: %s ended with an error after %0d beats;%s", source,
                         open.describe(), beat, open.trace()));
        end
        packets_cut++;
        cells_done += open.cells.size();
        open.done_time = now;
        open = null;
        return;
      end

      // data beat
      if (beat >= open.beats()) begin
        fail($sformatf("source %0d: %s runs past its end", source, open.describe()));
        open = null;
        return;
      end
      open.beat(beat, want, want_bytes, want_sop, want_eop);
      if (sop != want_sop || eop != want_eop || bytes != want_bytes) begin
        fail($sformatf("source %0d: %s beat %0d has sop %0b eop %0b bytes %0d, expected %0b %0b %0d",
                       source, open.describe(), beat, sop, eop, bytes, want_sop, want_eop,
                       want_bytes));
      end
      count = (want_bytes == 0) ? 16 : want_bytes;
      for (int position = 0; position < count; position++) begin
        if (data[127 - 8*position -: 8] !== want[127 - 8*position -: 8]) begin
          fail($sformatf("source %0d: %s beat %0d byte %0d is %02h, expected %02h", source,
                         open.describe(), beat, position, data[127 - 8*position -: 8],
                         want[127 - 8*position -: 8]));
          break;
        end
      end
      bytes_add(count);
      beat++;
      if (eop) begin
        if (!open.may_finish_whole()) begin
          fail($sformatf("source %0d: %s arrived whole although a cell was lost;%s", source,
                         open.describe(), open.trace()));
        end
        open.delivered = 1;
        open.done_time = now;
        packets_whole++;
        cells_done += open.cells.size();
        open = null;
      end
    endfunction

    function void bytes_add(int count);
      bytes += count;
    endfunction

    // a switch of source is allowed only where a cell ends
    function bit at_cell_boundary();
      if (open == null) begin
        return 1;
      end
      for (int index = 1; index <= open.cells.size(); index++) begin
        if ((7 * index) / 2 == beat) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // cells whose every byte has left
    function int cells_out();
      return cells_done + (open == null ? 0 : (beat * 16) / PAYLOAD_BYTES);
    endfunction

    // packets still owed
    function int owed(bit silent_drop);
      int count;
      count = (open != null);
      foreach (expected[index]) begin
        if (!expected[index].may_vanish(silent_drop)) begin
          count++;
        end
      end
      return count;
    endfunction

    // a core reset drops whatever was in flight
    function void forgive();
      foreach (expected[index]) begin
        expected[index].tolerant = 1;
      end
      open = null;
    endfunction
  endclass

  // cells towards one destination, in queue order
  class cell_stream;
    int dest;
    cell_record expected[$];
    cell_record next_epoch[$];
    bit epoch_pending;
    int base;
    int transmitted;
    int next_transmitted;
    int delivered;
    int lost;
    int skipped;

    function new(int dest);
      this.dest = dest;
    endfunction

    function void add_packet(packet item);
      foreach (item.cells[index]) begin
        if (epoch_pending) begin
          next_epoch.push_back(item.cells[index]);
        end else begin
          expected.push_back(item.cells[index]);
        end
      end
    endfunction

    function void count_transmitted();
      if (epoch_pending) begin
        next_transmitted++;
      end else begin
        transmitted++;
      end
    endfunction

    function cell_record at(int position);
      if (position < base || position - base >= expected.size()) begin
        return null;
      end
      return expected[position - base];
    endfunction

    function void retire(int position);
      while (base <= position && expected.size() > 0) begin
        void'(expected.pop_front());
        base++;
      end
    endfunction

    // find a received cell at or after the next position
    function int find(cell_record item, int limit);
      for (int index = 0; index < expected.size() && base + index < limit; index++) begin
        if (expected[index].same_content(item)) begin
          return base + index;
        end
      end
      return -1;
    endfunction

    // our own core reset starts a new epoch, taken up at the first restart flag
    function void restart();
      epoch_pending = 1;
      next_epoch.delete();
      next_transmitted = 0;
    endfunction

    function void switch_epoch();
      if (!epoch_pending) begin
        return;
      end
      skipped += expected.size();
      expected = next_epoch;
      next_epoch.delete();
      base = 0;
      transmitted = next_transmitted;
      epoch_pending = 0;
    endfunction

    function int owed();
      return expected.size() + next_epoch.size();
    endfunction
  endclass

endpackage
