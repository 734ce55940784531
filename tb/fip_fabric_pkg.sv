package fip_fabric_pkg;

  import fip_reference_pkg::*;

  // lane clocks, the four receive lanes and then the transmit clock
  localparam real BLOCK_PERIOD = 1.0 / 0.80492;
  real lane_ppm[LANES + 1];
  real lane_wander[LANES + 1];
  real lane_wander_period[LANES + 1] = '{3000.0, 3000.0, 3000.0, 3000.0, 3000.0};
  real lane_phase[LANES + 1];

  function automatic real lane_period(int number, real at);
    real offset;
    offset = lane_ppm[number] +
             lane_wander[number] * $sin(6.2831853 * at / lane_wander_period[number] + number);
    return BLOCK_PERIOD * (1.0 - offset * 1.0e-6);
  endfunction

  localparam int MESSAGE_CELL = 0;
  localparam int MESSAGE_FIELDS = 1;
  localparam int MESSAGE_RESTART = 2;

  typedef class fabric;

  class message;
    real arrival;
    real origin;
    int kind;
    cell_record item;
    int source;
    int target;
    bit has_request;
    int request_total;
    bit has_grant;
    int grant_total;
    int request_count;
    int grant_count;
    bit restart;
    bit hidden;
  endclass

  // keep a queue ordered by arrival time
  function automatic void insert_message(ref message items[$], input message item);
    int position;
    position = items.size();
    while (position > 0 && items[position - 1].arrival > item.arrival) begin
      position--;
    end
    items.insert(position, item);
  endfunction

  // one fabric plane, from our transmit lane n and to our receive lane n
  class plane;
    int index;
    fabric owner;
    real delay = 8.0;
    real field_delay;
    real restart_delay;
    real skew;
    real skew_target;
    bit usable = 1;
    bit failed;
    bit restart_lost;

    // towards our port
    message inbound[$];
    cell_record waiting[$];
    cell_record scheduled[$];
    int request_total[PORTS];
    int grant_total[PORTS];
    int request_count[PORTS];
    int grant_count[PORTS];
    bit restart[PORTS];
    bit restart_hidden[PORTS];
    bit known[PORTS];
    bit dirty[PORTS];
    real dirty_since[PORTS];
    real last_forced_idle;
    bit request_fresh;
    bit grant_fresh;
    int rotate;
    logic [65:0] blocks[BLOCKS_PER_CELL];
    int position;
    cell_record current;
    int frame;
    int slot;
    real marker_time;
    int corrupt_markers;
    real last_marker;
    int corrupt_idles;
    int idle_errors;
    cell_record recent[$];
    int frame_blocks;
    bit gaps;
    int gap_slot;
    int gaps_sent;
    bit gap_on_step;
    real window_start[$];
    real window_end[$];
    int window_fate[$];

    // directed restart flags, and one that follows a peer's next request
    int flag_frame[$];
    int flag_slot[$];
    int flag_source[$];
    int trigger_source = -1;
    int trigger_total;
    int trigger_gap;
    real trigger_time;

    // from our port
    logic [65:0] received[BLOCKS_PER_CELL];
    int received_count;
    message outbound[$];
    int cells_from_port;
    int dropped_from_port;

    function new(int index, fabric owner);
      this.index = index;
      this.owner = owner;
    endfunction

    // cells that start on the lane inside a window get its fate
    function int open_window(real from, int fate);
      window_start.push_back(from);
      window_end.push_back(1.0e18);
      window_fate.push_back(fate);
      foreach (recent[number]) begin
        if (recent[number].emit_time >= from) begin
          owner.cell_lost(recent[number], fate);
        end
      end
      return window_start.size() - 1;
    endfunction

    function void close_window(int number, real end_time);
      if (number >= 0) begin
        window_end[number] = end_time;
      end
    endfunction

    function int fate_at(real now);
      for (int number = window_start.size() - 1; number >= 0; number--) begin
        if (now >= window_start[number] && now < window_end[number]) begin
          return window_fate[number];
        end
      end
      return FATE_SENT;
    endfunction

    function void start(real first_marker);
      frame = 0;
      marker_time = first_marker + skew * owner.block_period;
      slot = 0;
    endfunction

    // arrivals at the plane output
    function void arrive(real now);
      while (inbound.size() > 0 && inbound[0].arrival <= now) begin
        message item;
        item = inbound.pop_front();
        if (item.kind == MESSAGE_CELL) begin
          if (failed) begin
            owner.cell_lost(item.item, FATE_LOST);
          end else begin
            waiting.push_back(item.item);
          end
        end else begin
          known[item.source] = 1;

          // every copy of our own totals is delivered, as the port repeats them
          if (item.source == owner.own) begin
            if (item.has_request) begin
              request_total[item.source] = item.request_total;
              request_fresh = 1;
              mark_dirty(item.source, now);
            end
            if (item.has_grant) begin
              grant_total[item.source] = item.grant_total;
              grant_fresh = 1;
              mark_dirty(item.source, now);
            end
          end else if (item.has_request && item.request_total != request_total[item.source]) begin
            request_total[item.source] = item.request_total;
            request_count[item.source] = item.request_count;
            mark_dirty(item.source, now);
          end
          if (item.source != owner.own && item.has_grant &&
              item.grant_total != grant_total[item.source]) begin
            grant_total[item.source] = item.grant_total;
            grant_count[item.source] = item.grant_count;
            mark_dirty(item.source, now);
          end
          if (item.kind == MESSAGE_RESTART) begin
            restart[item.source] = item.restart;
            restart_hidden[item.source] = item.hidden;
            mark_dirty(item.source, now);
          end
        end
      end
    endfunction

    function void mark_dirty(int source, real now);
      if (!dirty[source]) begin
        dirty_since[source] = now;
      end
      dirty[source] = 1;
    endfunction

    // a field that has waited behind cells for a while takes the next slot, but no
    // more than one slot in nine, so cells keep most of a busy plane
    function bit field_overdue(real now);
      if (now - last_forced_idle < 10.0) begin
        return 0;
      end
      for (int source = 0; source < PORTS; source++) begin
        if (known[source] && dirty[source] && now - dirty_since[source] > 30.0) begin
          last_forced_idle = now;
          return 1;
        end
      end
      return 0;
    endfunction

    function void build_cell(cell_record item);
      logic [63:0] header;
      int source;
      source = item.source;
      if (!item.relay) begin
        item.request_dest = owner.own;
        item.request_total = request_total[source] & 31;
        item.grant_target = owner.own;
        item.grant_total = grant_total[source] & 31;
        if (owner.header_noise > 0 && ($urandom() % 100) < owner.header_noise) begin
          item.request_dest = owner.other_port();
          item.request_total = $urandom() % 32;
        end else begin
          dirty[source] = 0;
        end
        if (owner.header_noise > 0 && ($urandom() % 100) < owner.header_noise) begin
          item.grant_target = owner.other_port();
          item.grant_total = $urandom() % 32;
          dirty[source] = 1;
        end
        if (item.request_dest == owner.own && item.grant_target == owner.own) begin
          owner.totals_emitted(source, request_count[source], grant_count[source]);
        end
      end
      header = item.header();

      // a relayed header carries our own totals only when this plane has news of them,
      // because totals held back in a long queue can fall 16 or more steps behind
      if (item.relay) begin
        header[41:38] = request_fresh ? owner.own : owner.other_port();
        header[37:33] = request_total[owner.own];
        header[32:29] = grant_fresh ? owner.own : owner.other_port();
        header[28:24] = grant_total[owner.own];
        header[7:0] = crc8_of(header[63:8]);
        request_fresh = 0;
        grant_fresh = 0;
        dirty[owner.own] = 0;
      end
      if (item.corrupt == 2) begin
        header[30] = ~header[30];
      end
      blocks[0] = {SYNC_DATA, header};
      for (int index = 1; index < BLOCKS_PER_CELL; index++) begin
        blocks[index] = {SYNC_DATA, item.payload[447 - 64*(index - 1) -: 64]};
      end
      if (item.corrupt == 1) begin
        blocks[4][17] = ~blocks[4][17];
      end
      item.lane = index;
    endfunction

    function logic [65:0] idle(real now);
      int source;
      logic [65:0] block;
      source = -1;
      for (int step = 1; step <= PORTS; step++) begin
        int candidate;
        candidate = (rotate + step) % PORTS;
        if (known[candidate] && (dirty[candidate] || restart[candidate])) begin
          source = candidate;
          break;
        end
      end
      // peers' totals are current on every plane, so they may be repeated, but our
      // own relayed totals are sent once because a repeat could be far out of date
      if (source < 0 && ($urandom() % 4) != 0) begin
        for (int step = 1; step <= PORTS; step++) begin
          int candidate;
          candidate = (rotate + step) % PORTS;
          if (known[candidate] && candidate != owner.own) begin
            source = candidate;
            break;
          end
        end
      end
      if (source < 0) begin
        return bare_idle_block();
      end
      rotate = source;

      // a lost flag leaves its slot empty, as the peer sends nothing else meanwhile
      if (restart[source] && restart_hidden[source]) begin
        owner.flags_lost++;
        return bare_idle_block();
      end
      if (restart[source]) begin
        // totals in a restart block must be ignored, so send noise there
        block = idle_block(source, $urandom() % 16, $urandom() % 32, $urandom() % 16,
                           $urandom() % 32, 1);
      end else if (source == owner.own) begin
        block = idle_block(source, request_fresh ? owner.own : owner.other_port(),
                           request_total[source] & 31,
                           grant_fresh ? owner.own : owner.other_port(),
                           grant_total[source] & 31, 0);
        request_fresh = 0;
        grant_fresh = 0;
        dirty[source] = 0;
      end else begin
        block = idle_block(source, owner.own, request_total[source] & 31, owner.own,
                           grant_total[source] & 31, 0);
        dirty[source] = 0;
        owner.totals_emitted(source, request_count[source], grant_count[source]);
        if (source == owner.trace_source) begin
          $display("trace %0.1f: lane %0d sends request %0d grant %0d of %0d", now, index,
                   request_total[source] & 31, grant_total[source] & 31, source);
        end
        if (source == trigger_source && (request_total[source] & 31) == trigger_total) begin
          trigger_source = -1;
          trigger_time = now;
          schedule_flag(frame, slot + trigger_gap, source);
        end
      end
      if (corrupt_idles > 0) begin
        corrupt_idles--;
        idle_errors++;
        block[20] = ~block[20];
        dirty[source] = 1;
      end
      return block;
    endfunction

    // the next block on our receive lane
    function logic [65:0] next_block(real now, real period, output bit valid);
      logic [65:0] block;
      arrive(now);
      valid = 1;

      // frame marker
      if (now >= marker_time) begin
        if (position != 0) begin
          fail($sformatf("bench: plane %0d cell runs into a marker", index));
          position = 0;
        end
        if (frame > 0 && !failed && (frame_blocks < FRAME_BLOCKS - 1 ||
                                     frame_blocks > FRAME_BLOCKS + 1)) begin
          fail($sformatf("bench: plane %0d sent a frame of %0d blocks", index, frame_blocks));
        end
        frame_blocks = 1;
        frame++;
        slot = 0;
        gap_slot = -1;
        if (skew < skew_target) begin
          skew = (skew_target - skew > 1.0) ? skew + 1.0 : skew_target;
          // the step makes the frame a block longer, which leaves room for a cycle without one
          if (gaps && gap_on_step) begin
            gap_slot = 20 + $urandom() % 1800;
          end
        end else if (skew > skew_target) begin
          skew = (skew - skew_target > 1.0) ? skew - 1.0 : skew_target;
        end
        marker_time = owner.frame_origin + frame * owner.frame_period + skew * owner.block_period;

        // a frame of 2049 clock cycles carries one cycle without a block, which keeps
        // the rate of blocks, not just the clock, within the offset
        if (gaps && marker_time - now > (FRAME_BLOCKS + 0.5) * period) begin
          gap_slot = 20 + $urandom() % 1800;
        end
        if (failed) begin
          return bare_idle_block();
        end
        last_marker = now;
        block = marker_block();
        if (corrupt_markers > 0) begin
          corrupt_markers--;
          block[9] = ~block[9];
        end
        return block;
      end
      slot++;

      // the noise carries an invalid sync header, so a block taken by mistake is always counted
      if (slot == gap_slot) begin
        valid = 0;
        slot--;
        gap_slot = -1;
        gaps_sent++;
        return {($urandom() % 2) ? 2'b11 : 2'b00, $urandom(), $urandom()};
      end
      frame_blocks++;

      if (failed) begin
        position = 0;
        return bare_idle_block();
      end

      // rest of a cell
      if (position > 0) begin
        block = blocks[position];
        position++;
        if (position == BLOCKS_PER_CELL) begin
          position = 0;
          current.last_block_time = now;
          owner.cell_emitted(current, now);
        end
        return block;
      end

      // directed restart flags
      if (flag_slot.size() > 0) begin
        if (frame > flag_frame[0] || (frame == flag_frame[0] && slot > flag_slot[0])) begin
          fail($sformatf("bench: plane %0d missed the slot of a restart flag of port %0d", index,
                         flag_source[0]));
          void'(flag_frame.pop_front());
          void'(flag_slot.pop_front());
          void'(flag_source.pop_front());
        end else if (frame == flag_frame[0] && slot == flag_slot[0]) begin
          void'(flag_frame.pop_front());
          void'(flag_slot.pop_front());
          return owner.directed_flag(this, flag_source.pop_front(), now);
        end
      end

      // directed cells at their slot
      if (scheduled.size() > 0) begin
        cell_record next;
        next = scheduled[0];
        if (frame > next.start_frame || (frame == next.start_frame && slot > next.start_slot)) begin
          fail($sformatf("bench: plane %0d missed the slot of %s", index, next.describe()));
          void'(scheduled.pop_front());
        end else if (frame == next.start_frame && slot == next.start_slot) begin
          current = scheduled.pop_front();
          return start_cell(now);
        end else if (frame == next.start_frame && slot + BLOCKS_PER_CELL > next.start_slot) begin
          return idle(now);
        end
      end

      // next waiting cell if it fits before the marker
      if (waiting.size() > 0 && now + 7.05 * period < marker_time && !field_overdue(now)) begin
        current = waiting.pop_front();
        return start_cell(now);
      end

      return idle(now);
    endfunction

    function logic [65:0] start_cell(real now);
      int fate;
      fate = fate_at(now);
      if (fate != FATE_SENT) begin
        owner.cell_lost(current, fate);
      end
      build_cell(current);
      current.emit_time = now;
      recent.push_back(current);
      while (recent.size() > 0 && recent[0].emit_time < now - 200.0) begin
        void'(recent.pop_front());
      end
      if (current.source == owner.trace_source) begin
        $display("trace %0.1f: lane %0d emits %s", now, index, current.describe());
      end
      if (current.reference != null) begin
        current.reference.lane = index;
        current.reference.emit_time = now;
      end
      position = 1;
      return blocks[0];
    endfunction

    function void schedule_flag(int at_frame, int at_slot, int source);
      int position;
      position = flag_slot.size();
      while (position > 0 && (flag_frame[position - 1] > at_frame ||
                              (flag_frame[position - 1] == at_frame &&
                               flag_slot[position - 1] > at_slot))) begin
        position--;
      end
      flag_frame.insert(position, at_frame);
      flag_slot.insert(position, at_slot);
      flag_source.insert(position, source);
    endfunction

    // a block from our transmit lane
    function void from_port(logic [65:0] block, real now);
      logic [1:0] sync;
      logic [7:0] kind;
      sync = block[65:64];
      kind = block[63:56];
      if (sync == SYNC_DATA) begin
        received[received_count] = block;
        received_count++;
        if (received_count == BLOCKS_PER_CELL) begin
          received_count = 0;
          owner.cell_from_port(this, received, now);
        end
        return;
      end
      if (received_count != 0) begin
        if (owner.port_reset_grace(now)) begin
          owner.cells_cut++;
        end else begin
          fail($sformatf("transmit lane %0d: control block %017h after %0d blocks of a cell",
                         index, block, received_count));
        end
        received_count = 0;
      end
      if (sync != SYNC_CONTROL) begin
        fail($sformatf("transmit lane %0d: invalid sync header in %017h", index, block));
        return;
      end
      case (kind)
        TYPE_MARKER: begin
          if (block[55:0] != MARKER_PATTERN) begin
            fail($sformatf("transmit lane %0d: broken marker %017h", index, block));
          end
        end
        TYPE_BARE_IDLE: begin
          if (block[55:0] != 0) begin
            fail($sformatf("transmit lane %0d: bare idle with data %017h", index, block));
          end
        end
        TYPE_IDLE: begin
          owner.idle_from_port(this, block[63:0], now);
        end
        default: begin
          fail($sformatf("transmit lane %0d: unknown control block %017h", index, block));
        end
      endcase
    endfunction

    // a failed plane loses what it holds, and a cell on the wire may be lost
    function void fail_plane();
      failed = 1;
      foreach (waiting[number]) begin
        owner.cell_lost(waiting[number], FATE_LOST);
      end
      waiting.delete();
      if (position != 0) begin
        owner.cell_lost(current, FATE_MAYBE);
        position = 0;
      end
    endfunction
  endclass

  // an emulated peer port
  class peer;
    int id;
    fabric owner;

    // towards our port
    cell_record backlog[$];
    int request_total;
    int grant_received;
    int credit;
    int next_sequence;
    bit hold_send;
    real send_gap = 2.0;
    real next_send;
    int plane_pointer;
    int grants_overtaken;
    int cells_sent;
    real grant_origin[int];
    real loop_outside;
    int loop_samples;
    int overtaken_steps;
    real request_sent = -1.0;
    int flags_lost_plane = -1;
    real directed_flag_time = -1.0;

    // from our port
    int requests_received;
    int grants_issued;
    int read_point;
    int arrival_head;
    cell_record slots[int];
    bit lost[int];
    bit dropped[int];
    bit hold_grants;
    int grant_limit = -1;
    real read_gap;
    real next_read;
    bit timer_running;
    real timer_start;
    int timer_head;
    int stream_offset;
    bit resync;
    int requests_overtaken;
    int late_cells;
    int requests_peak;
    real requests_moved = -1.0;
    real grants_moved = -1.0;

    // own restart
    real restart_until = -1.0;
    real flag_until = -1.0;
    bit flag_published;

    function new(int id, fabric owner);
      this.id = id;
      this.owner = owner;
    endfunction

    function int requested();
      return request_total - grant_received;
    endfunction

    function int unrequested();
      return backlog.size() - requested() - credit;
    endfunction

    function bit restarting(real now);
      return now < restart_until;
    endfunction

    // cells requested and not granted, with no new request for a while
    function bit waiting_for(real now, real margin);
      return requests_received > grants_issued && now - requests_moved >= margin &&
             now >= restart_until + margin;
    endfunction

    function void add_packet(packet item);
      add_cells(item, 0, item.cells.size());
    endfunction

    function void add_cells(packet item, int first, int count);
      if (first == 0) begin
        owner.egress[id].expected.push_back(item);
        item.enqueue_time = owner.now;
      end
      for (int index = first; index < first + count; index++) begin
        backlog.push_back(item.cells[index]);
      end
    endfunction

    function void publish(real now);
      owner.publish_fields(id, request_total, grants_issued, now);
    endfunction

    function void mark_dropped(cell_record item);
      dropped[read_point + ((item.seq - read_point) & 63)] = 1;
    endfunction

    function int choose_plane();
      for (int step = 1; step <= LANES; step++) begin
        int candidate;
        candidate = (plane_pointer + step) % LANES;
        if (owner.planes[candidate].usable && !owner.planes[candidate].failed) begin
          plane_pointer = candidate;
          return candidate;
        end
      end
      return -1;
    endfunction

    function cell_record take_cell();
      cell_record item;
      item = backlog.pop_front();
      item.peer_index = grant_received - credit;
      item.seq = next_sequence & 63;
      next_sequence++;
      credit--;
      cells_sent++;
      return item;
    endfunction

    function void tick(real now);
      bit changed;
      // the quiet period's idle blocks carry the cleared totals, not those from before
      if (restarting(now)) begin
        if (flag_published && now >= flag_until) begin
          flag_published = 0;
          owner.publish_restart(id, 0, now);
          publish(now);
        end
        return;
      end

      // requests
      changed = 0;
      while (requested() < MAX_REQUESTED && unrequested() > 0) begin
        request_total++;
        request_sent = now;
        changed = 1;
      end

      // cells against grants
      if (!hold_send && credit > 0 && now >= next_send) begin
        int lane;
        lane = backlog[0].forced_lane >= 0 ? backlog[0].forced_lane : choose_plane();
        if (lane >= 0) begin
          if (id == owner.trace_source) begin
            $display("trace %0.1f: peer %0d sends seq %0d on plane %0d, credit %0d", now, id,
                     next_sequence & 63, lane, credit);
          end
          owner.send_to_port(take_cell(), lane, now);
          next_send = now + send_gap;
        end
      end

      // grants for our port
      if (!hold_grants && requests_received - grants_issued > 0 &&
          grants_issued - read_point < MAX_REQUESTED &&
          (grant_limit < 0 || grants_issued < grant_limit)) begin
        grants_issued++;
        changed = 1;
        grants_moved = now;
      end
      if (changed) begin
        publish(now);
      end

      // in-order read
      if (now >= next_read) begin
        if (slots.exists(read_point)) begin
          deliver(slots[read_point], now);
          slots.delete(read_point);
          read_point++;
          next_read = now + read_gap;
        end else if (lost.exists(read_point)) begin
          deliver_loss(now);
          read_point++;
          next_read = now + read_gap;
        end
      end

      // loss timer
      if (timer_head != arrival_head) begin
        timer_running = 0;
        timer_head = arrival_head;
      end
      if (grants_issued > arrival_head) begin
        if (!timer_running) begin
          timer_running = 1;
          timer_start = now;
        end else if (now - timer_start >= owner.peer_timeout * owner.core_period) begin
          lost[arrival_head] = 1;
          advance();
          timer_running = 0;
        end
      end else begin
        timer_running = 0;
      end
    endfunction

    function void advance();
      while (slots.exists(arrival_head) || lost.exists(arrival_head)) begin
        arrival_head++;
      end
    endfunction

    // our port's request total for this peer
    function void on_request(int total, real now);
      int difference;
      if (restarting(now)) begin
        return;
      end
      difference = (total - requests_received) & 31;
      if (difference >= 16) begin
        requests_overtaken++;
        overtaken_steps = (32 - difference > overtaken_steps) ? 32 - difference : overtaken_steps;
        return;
      end
      if (difference == 0) begin
        return;
      end
      requests_received += difference;
      requests_moved = now;
      if (requests_received - grants_issued > requests_peak) begin
        requests_peak = requests_received - grants_issued;
      end
      if (requests_received - grants_issued > MAX_REQUESTED) begin
        fail($sformatf("port %0d has %0d cells requested and not granted towards port %0d",
                       owner.own, requests_received - grants_issued, id));
      end
    endfunction

    // our port's grant total for this peer
    function void on_grant(int total, real now, real origin);
      int difference;
      if (restarting(now)) begin
        return;
      end
      difference = (total - grant_received) & 31;
      if (difference == 0) begin
        return;
      end
      if (difference >= 16) begin
        grants_overtaken++;
        overtaken_steps = (32 - difference > overtaken_steps) ? 32 - difference : overtaken_steps;
        return;
      end
      if (difference > requested()) begin
        fail($sformatf("port granted %0d cells to port %0d, which has %0d requested", difference,
                       id, requested()));
        return;
      end
      for (int index = grant_received; index < grant_received + difference; index++) begin
        grant_origin[index] = origin;
      end
      grant_received += difference;
      credit += difference;
      if (id == owner.trace_source) begin
        $display("trace %0.1f: peer %0d accepts %0d grants", now, id, difference);
      end
    endfunction

    // a cell from our port
    function void on_cell(cell_record item, real now);
      int offset;
      int position;
      if (restarting(now)) begin
        return;
      end
      offset = (item.seq - read_point) & 63;
      if (offset >= WINDOW) begin
        position = read_point + offset - 64;
        if (lost.exists(position)) begin
          late_cells++;
          return;
        end
        fail($sformatf("port %0d sent %s outside the window at %0d", owner.own, item.describe(),
                       read_point & 63));
        return;
      end
      position = read_point + offset;
      if (position >= grants_issued) begin
        fail($sformatf("port %0d sent %s beyond the %0d cells granted", owner.own,
                       item.describe(), grants_issued));
        return;
      end
      if (lost.exists(position)) begin
        late_cells++;
        return;
      end
      if (slots.exists(position)) begin
        fail($sformatf("port %0d sent %s twice", owner.own, item.describe()));
        return;
      end
      slots[position] = item;
      advance();
    endfunction

    // compare an in-order cell with the reference
    function void deliver(cell_record item, real now);
      cell_stream stream;
      cell_record want;
      int position;
      stream = owner.streams[id];
      if (resync) begin
        int found;
        found = stream.find(item, stream.transmitted + 8);
        if (found < 0) begin
          fail($sformatf("port %0d: %s after the restart of port %0d is not in its queue",
                         owner.own, item.describe(), id));
          return;
        end
        stream.skipped += found - stream.base;
        stream_offset = found - read_point;
        resync = 0;
      end
      position = read_point + stream_offset;
      want = stream.at(position);
      if (want == null) begin
        fail($sformatf("port %0d sent %s that was never queued", owner.own, item.describe()));
        return;
      end
      if (!want.same_content(item)) begin
        fail($sformatf("port %0d: %s differs from the reference %s (%s)", owner.own,
                       item.describe(), want.describe(), want.owner.describe()));
      end
      stream.retire(position);
      stream.delivered++;
    endfunction

    function void deliver_loss(real now);
      cell_stream stream;
      stream = owner.streams[id];
      if (resync) begin
        return;
      end
      if (!dropped.exists(read_point) && now > owner.ingress_loss_until) begin
        cell_record want;
        want = stream.at(read_point + stream_offset);
        fail($sformatf("port %0d: cell %0d towards port %0d was lost (%s)", owner.own,
                       read_point + stream_offset, id,
                       want == null ? "not queued" : want.owner.describe()));
      end
      stream.retire(read_point + stream_offset);
      stream.lost++;
    endfunction

    // a restart flag from our port
    function void on_port_restart(real now);
      if (restarting(now)) begin
        return;
      end
      if (owner.now > owner.port_restart_end) begin
        fail($sformatf("restart flag from port %0d reached port %0d after its restart ended",
                       owner.own, id));
      end
      request_total = 0;
      grant_received = 0;
      credit = 0;
      next_sequence = 0;
      grant_origin.delete();
      requests_received = 0;
      grants_issued = 0;
      read_point = 0;
      arrival_head = 0;
      timer_head = 0;
      timer_running = 0;
      slots.delete();
      lost.delete();
      dropped.delete();
      stream_offset = 0;
      owner.streams[id].switch_epoch();
      requests_moved = now;
      grants_moved = now;
      publish(now);
    endfunction

    // this peer restarts
    function void restart(real now);
      restart_until = now + (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES) * owner.core_period;
      flag_until = now + RESTART_FLAG_CYCLES * owner.core_period;
      flag_published = 1;
      foreach (backlog[index]) begin
        backlog[index].owner.tolerant = 1;
      end
      backlog.delete();
      foreach (owner.egress[id].expected[index]) begin
        owner.egress[id].expected[index].tolerant = 1;
      end
      if (owner.egress[id].open != null) begin
        owner.egress[id].open.tolerant = 1;
      end
      request_total = 0;
      grant_received = 0;
      credit = 0;
      next_sequence = 0;
      grant_origin.delete();
      requests_received = 0;
      grants_issued = 0;
      read_point = 0;
      arrival_head = 0;
      timer_head = 0;
      timer_running = 0;
      slots.delete();
      lost.delete();
      dropped.delete();
      resync = 1;
      requests_moved = now;
      grants_moved = now;
      owner.publish_restart(id, 1, now);
    endfunction
  endclass

  class fabric;
    int own;
    real now;
    real core_period = 1.0;
    real block_period;
    real frame_origin;
    real frame_period;
    plane planes[LANES];
    peer peers[PORTS];
    egress_tracker egress[PORTS];
    cell_stream streams[PORTS];
    cell_record self_pending[$];
    bit silent_drop;
    int header_noise;
    int peer_timeout = DEFAULT_LOSS_TIMEOUT;
    real ingress_loss_until = -1.0;
    // blocks reach the transmit pins well within this time after they are built
    real rotation_margin = 200.0;
    int last_seq_out[PORTS];
    real last_cell_out[PORTS];

    // our port as the bench drives it
    int previous_own;
    real own_settle;
    bit [3:0] plane_down;
    real plane_down_settle;
    real port_release;
    real port_restart_end;
    bit port_in_reset;
    real port_reset_time;
    int tx_reset_cycles;
    bit tx_framed;
    int tx_since_marker;
    real first_flag;
    real last_flag;
    int flags_lost;

    // totals of the peers at our receive pins, and grant to cell
    bit watch_totals;
    int newest_request[PORTS];
    int newest_grant[PORTS];
    int totals_overtaken;
    int totals_lag;
    real grant_to_cell;

    // faults towards peers
    int drop_grant_copies[PORTS];
    int drop_request_copies[PORTS];
    int grant_value_drops[PORTS][32];
    int request_value_drops[PORTS][32];
    int last_grant_value[PORTS];
    int last_request_value[PORTS];
    int drop_port_cells[PORTS];
    int drop_port_after[PORTS];

    // counts
    int cells_to_peers;
    int cells_to_self;
    int cells_cut;
    int self_requests;
    int self_grants;
    int self_cells;
    int trace_source = -1;
    int restart_flags;
    int lost_cells;
    int maybe_cells;

    function new(int own, real core_period, real block_period, real frame_origin);
      this.own = own;
      this.previous_own = 0;
      this.core_period = core_period;
      this.block_period = block_period;
      this.frame_origin = frame_origin;
      this.frame_period = FRAME_BLOCKS * block_period;
      port_release = -1.0;
      port_restart_end = -1.0;
      port_reset_time = -1.0;
      first_flag = -1.0;
      last_flag = -1.0;
      for (int lane = 0; lane < LANES; lane++) begin
        planes[lane] = new(lane, this);
      end
      for (int port = 0; port < PORTS; port++) begin
        peers[port] = new(port, this);
        egress[port] = new(port);
        streams[port] = new(port);
        last_grant_value[port] = -1;
        last_request_value[port] = -1;
      end
    endfunction

    function void start();
      for (int lane = 0; lane < LANES; lane++) begin
        planes[lane].start(frame_origin);
      end
    endfunction

    function int other_port();
      int port;
      port = $urandom() % PORTS;
      if (port == own) begin
        port = (port + 1) % PORTS;
      end
      return port;
    endfunction

    // the first transmit cycles of a core reset, before it reaches the lanes
    function bit port_reset_grace(real at);
      return port_reset_time >= 0.0 && at >= port_reset_time && at < port_reset_time + 16.0;
    endfunction

    function bit source_ok(int source);
      return source == own || (now < own_settle && source == previous_own);
    endfunction

    function bit lane_down(int lane);
      return plane_down[lane] && now > plane_down_settle;
    endfunction

    // peer side: fields and cells towards our port
    function void publish_fields(int source, int request_count, int grant_count, real at);
      for (int lane = 0; lane < LANES; lane++) begin
        message item;
        item = new();
        item.kind = MESSAGE_FIELDS;
        item.source = source;
        item.has_request = 1;
        item.request_total = request_count & 31;
        item.request_count = request_count;
        item.has_grant = 1;
        item.grant_total = grant_count & 31;
        item.grant_count = grant_count;
        item.arrival = at + planes[lane].delay + planes[lane].field_delay;
        insert_message(planes[lane].inbound, item);
      end
    endfunction

    function void publish_restart(int source, bit flag, real at);
      for (int lane = 0; lane < LANES; lane++) begin
        message item;
        item = new();
        item.kind = MESSAGE_RESTART;
        item.source = source;
        item.restart = flag;
        item.hidden = (lane == peers[source].flags_lost_plane);
        item.has_request = 1;
        item.has_grant = 1;
        item.arrival = at + planes[lane].delay + planes[lane].field_delay +
                       planes[lane].restart_delay;
        insert_message(planes[lane].inbound, item);
      end
    endfunction

    function void send_to_port(cell_record item, int lane, real at);
      message entry;
      item.sent_time = at;
      if (item.reference != null) begin
        item.reference.sent_time = at;
      end
      if (item.corrupt != 0 || item.extra_delay > 0.0) begin
        cell_lost(item, FATE_LOST);
      end
      if (item.corrupt == 3) begin
        return;
      end
      if (item.duplicate) begin
        message copy;
        copy = new();
        copy.kind = MESSAGE_CELL;
        copy.item = item;
        copy.source = item.source;
        copy.arrival = at + planes[lane].delay + 40.0;
        insert_message(planes[(lane + 1) % LANES].inbound, copy);
      end
      entry = new();
      entry.kind = MESSAGE_CELL;
      entry.item = item;
      entry.source = item.source;
      entry.arrival = at + planes[lane].delay + item.extra_delay;
      insert_message(planes[lane].inbound, entry);
    endfunction

    // a cell's fate on the way to our port
    function void cell_lost(cell_record item, int fate);
      if (item.reference != null) begin
        item = item.reference;
      end
      if (item.fate == FATE_LOST) begin
        return;
      end
      if (fate == FATE_LOST) begin
        lost_cells++;
      end else begin
        maybe_cells++;
      end
      item.fate = fate;
    endfunction

    // grant at our transmit pins to the last block at our receive pins. Directed cells,
    // which the bench holds back on purpose, and late or broken cells are left out
    function void cell_emitted(cell_record item, real at);
      peer source;
      if (item.relay || item.peer_index < 0) begin
        return;
      end
      source = peers[item.source];
      if (source.grant_origin.exists(item.peer_index)) begin
        source.loop_outside += at - source.grant_origin[item.peer_index];
        source.loop_samples++;
        if (item.start_frame < 0 && item.extra_delay == 0.0 && item.corrupt == 0 &&
            at - source.grant_origin[item.peer_index] > grant_to_cell) begin
          grant_to_cell = at - source.grant_origin[item.peer_index];
        end
        source.grant_origin.delete(item.peer_index);
      end
    endfunction

    // a peer's totals leave a plane for our port behind newer ones sent on another plane
    function void totals_emitted(int source, int request_count, int grant_count);
      if (!watch_totals || source == own) begin
        return;
      end
      if (request_count < newest_request[source] || grant_count < newest_grant[source]) begin
        totals_overtaken++;
        if (newest_request[source] - request_count > totals_lag) begin
          totals_lag = newest_request[source] - request_count;
        end
        if (newest_grant[source] - grant_count > totals_lag) begin
          totals_lag = newest_grant[source] - grant_count;
        end
      end
      if (request_count > newest_request[source]) begin
        newest_request[source] = request_count;
      end
      if (grant_count > newest_grant[source]) begin
        newest_grant[source] = grant_count;
      end
    endfunction

    function void start_watching_totals();
      watch_totals = 1;
      totals_overtaken = 0;
      totals_lag = 0;
      newest_request = '{default: 0};
      newest_grant = '{default: 0};
    endfunction

    // a directed restart flag starts its peer's restart, unless one is running
    function logic [65:0] directed_flag(plane lane, int source, real at);
      if (source == trace_source) begin
        $display("trace %0.1f: lane %0d sends a directed restart flag of %0d", at, lane.index,
                 source);
      end
      if (peers[source].directed_flag_time < 0.0) begin
        peers[source].directed_flag_time = at;
      end
      if (!peers[source].restarting(at)) begin
        peers[source].restart(at);
      end
      return idle_block(source, $urandom() % 16, $urandom() % 32, $urandom() % 16,
                        $urandom() % 32, 1);
    endfunction

    // our port's side: blocks from the transmit lanes
    function void idle_from_port(plane lane, logic [63:0] bits, real at);
      int source;
      if (bits[7:0] != crc8_of(bits[63:8])) begin
        fail($sformatf("transmit lane %0d: idle block %016h fails its crc-8", lane.index, bits));
        return;
      end
      if (bits[32:8] != 0) begin
        fail($sformatf("transmit lane %0d: idle block %016h has bits in its zero field",
                       lane.index, bits));
      end
      source = bits[55:52];
      if (!source_ok(source)) begin
        fail($sformatf("transmit lane %0d: idle block from source %0d, SOURCE is %0d",
                       lane.index, source, own));
        return;
      end
      if (port_in_reset) begin
        fail($sformatf("transmit lane %0d: idle block during core reset", lane.index));
      end
      if (port_reset_grace(at)) begin
        return;
      end
      if (bits[33]) begin
        restart_flags++;
        if (first_flag < 0.0) begin
          first_flag = at;
        end
        last_flag = at;
        if (port_release < 0.0 ||
            at > port_release + (RESTART_FLAG_CYCLES + 64) * core_period) begin
          fail($sformatf("transmit lane %0d: restart flag %0.1f ns after the core reset ended",
                         lane.index, at - port_release));
        end
        if (source == own && lane.restart_lost) begin
          flags_lost++;
        end else if (source == own) begin
          for (int port = 0; port < PORTS; port++) begin
            message item;
            if (port == own) begin
              continue;
            end
            item = new();
            item.kind = MESSAGE_RESTART;
            item.source = own;
            item.target = port;
            item.arrival = at + lane.delay + lane.field_delay + lane.restart_delay;
            insert_message(lane.outbound, item);
          end
        end
        return;
      end
      if (source != own) begin
        return;
      end
      if (lane.failed) begin
        return;
      end
      if (drop_fields(bits[51:48], bits[47:43], bits[42:39], bits[38:34])) begin
        lane.dropped_from_port++;
        return;
      end
      route_fields(lane, bits[51:48], bits[47:43], bits[42:39], bits[38:34], at);
    endfunction

    // lost copies of a request or grant, to show that the port repeats it
    function bit drop_fields(int request_dest, int request_total, int grant_target,
                             int grant_total);
      if (drop_grant_copies[grant_target] > 0 && grant_target != own) begin
        if (grant_total != last_grant_value[grant_target]) begin
          if (grant_value_drops[grant_target][grant_total] < drop_grant_copies[grant_target]) begin
            grant_value_drops[grant_target][grant_total]++;
            return 1;
          end
          last_grant_value[grant_target] = grant_total;
        end
      end
      if (drop_request_copies[request_dest] > 0 && request_dest != own) begin
        if (request_total != last_request_value[request_dest]) begin
          if (request_value_drops[request_dest][request_total] <
              drop_request_copies[request_dest]) begin
            request_value_drops[request_dest][request_total]++;
            return 1;
          end
          last_request_value[request_dest] = request_total;
        end
      end
      return 0;
    endfunction

    // no request for a destination granted in full while another waits. The port holds
    // every grant of a destination once it has sent all the cells granted
    function void check_rotation(int dest, int total, real at);
      peer target;
      target = peers[dest];
      if (port_release < 0.0 || port_reset_time > port_release ||
          at < port_restart_end + rotation_margin || at < target.restart_until + rotation_margin) begin
        return;
      end
      if (target.grants_issued == 0 || total != (target.grants_issued & 31) ||
          last_seq_out[dest] != ((target.grants_issued - 1) & 63) ||
          last_cell_out[dest] < target.grants_moved || at - last_cell_out[dest] < rotation_margin) begin
        return;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (port != own && port != dest && peers[port].waiting_for(at, rotation_margin)) begin
          fail($sformatf("request field names port %0d, granted in full, while port %0d waits",
                         dest, port));
          return;
        end
      end
    endfunction

    function void route_fields(plane lane, int request_dest, int request_total, int grant_target,
                               int grant_total, real at);
      message item;
      if (request_dest != own) begin
        check_rotation(request_dest, request_total, at);
      end
      if (request_dest == own) begin
        int difference;
        difference = (request_total - self_requests) & 31;
        if (difference < 16) begin
          self_requests += difference;
          if (self_requests - self_grants > MAX_REQUESTED) begin
            fail($sformatf("port requested %0d cells of itself with %0d granted", self_requests,
                           self_grants));
          end
        end
      end
      if (grant_target == own) begin
        int difference;
        difference = (grant_total - self_grants) & 31;
        if (difference < 16) begin
          self_grants += difference;
          if (self_grants > self_requests) begin
            fail($sformatf("port granted itself %0d cells against %0d requested", self_grants,
                           self_requests));
          end
        end
      end
      if (own == trace_source && (request_dest == own || grant_target == own)) begin
        $display("trace %0.1f: transmit lane %0d carries request %0b %0d grant %0b %0d for itself",
                 at, lane.index, request_dest == own, request_total, grant_target == own,
                 grant_total);
      end
      if (request_dest == own || grant_target == own) begin
        item = new();
        item.kind = MESSAGE_FIELDS;
        item.source = own;
        item.has_request = (request_dest == own);
        item.request_total = request_total;
        item.has_grant = (grant_target == own);
        item.grant_total = grant_total;
        item.arrival = at + 2.0 * lane.delay;
        insert_message(lane.inbound, item);
      end
      if (request_dest != own) begin
        item = new();
        item.kind = MESSAGE_FIELDS;
        item.source = own;
        item.target = request_dest;
        item.has_request = 1;
        item.request_total = request_total;
        item.arrival = at + lane.delay + lane.field_delay;
        insert_message(lane.outbound, item);
      end
      if (grant_target != own) begin
        item = new();
        item.kind = MESSAGE_FIELDS;
        item.source = own;
        item.target = grant_target;
        item.origin = at;
        item.has_grant = 1;
        item.grant_total = grant_total;
        item.arrival = at + lane.delay + lane.field_delay;
        insert_message(lane.outbound, item);
      end
    endfunction

    function void cell_from_port(plane lane, logic [65:0] blocks[BLOCKS_PER_CELL], real at);
      logic [63:0] header;
      logic [447:0] payload;
      cell_record item;
      header = blocks[0][63:0];
      for (int index = 1; index < BLOCKS_PER_CELL; index++) begin
        payload[447 - 64*(index - 1) -: 64] = blocks[index][63:0];
      end
      if (header[7:0] != crc8_of(header[63:8])) begin
        fail($sformatf("transmit lane %0d: cell header %016h fails its crc-8", lane.index,
                       header));
        return;
      end
      item = new();
      item.dest = header[63:60];
      item.source = header[59:56];
      item.seq = header[55:50];
      item.start = header[49];
      item.length = header[48:43];
      item.last = header[42];
      item.request_dest = header[41:38];
      item.request_total = header[37:33];
      item.grant_target = header[32:29];
      item.grant_total = header[28:24];
      item.crc16 = header[23:8];
      item.payload = payload;
      item.lane = lane.index;
      if (header[23:8] != crc16_of(payload)) begin
        fail($sformatf("transmit lane %0d: %s fails its crc-16", lane.index, item.describe()));
      end
      if (!source_ok(item.source)) begin
        fail($sformatf("transmit lane %0d: %s, SOURCE is %0d", lane.index, item.describe(), own));
      end
      if (item.length < 1 || item.length > PAYLOAD_BYTES || (!item.last && item.length != PAYLOAD_BYTES)) begin
        fail($sformatf("transmit lane %0d: %s has a bad length", lane.index, item.describe()));
      end else if ((payload << (8 * item.length)) != 0) begin
        fail($sformatf("transmit lane %0d: %s has bytes past its length", lane.index,
                       item.describe()));
      end
      if (port_in_reset) begin
        fail($sformatf("transmit lane %0d: %s during core reset", lane.index, item.describe()));
      end
      if (port_release >= 0.0 &&
          at < port_release + (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES) * core_period) begin
        fail($sformatf("transmit lane %0d: %s %0.1f ns into the restart next_sequence", lane.index,
                       item.describe(), at - port_release));
      end
      if (lane_down(lane.index)) begin
        fail($sformatf("transmit lane %0d: %s on a plane marked down", lane.index,
                       item.describe()));
      end
      lane.cells_from_port++;

      // cells that finish in the first cycles of a core reset were queued before it
      if (port_reset_grace(at)) begin
        cells_cut++;
        return;
      end
      if (item.dest == trace_source) begin
        $display("trace %0.1f: transmit lane %0d carries %s", at, lane.index, item.describe());
      end

      if (item.dest != own) begin
        last_seq_out[item.dest] = item.seq;
        last_cell_out[item.dest] = at;
      end

      // fields of the header
      if (!lane.failed) begin
        route_fields(lane, item.request_dest, item.request_total, item.grant_target,
                     item.grant_total, at);
      end

      // the cell itself
      if (item.dest == own) begin
        item.relay = 1;
        item.relay_header = header;
        link_self(item);
        cells_to_self++;
        self_cells++;
        if (self_cells > self_grants) begin
          fail($sformatf("port sent itself %0d cells against %0d granted", self_cells,
                         self_grants));
        end
        if (lane.failed) begin
          cell_lost(item, FATE_LOST);
          return;
        end
        send_to_port(item, lane.index, at + lane.delay);
      end else begin
        message entry;
        streams[item.dest].count_transmitted();
        if (lane.failed) begin
          peers[item.dest].mark_dropped(item);
          return;
        end
        if (drop_port_cells[item.dest] > 0) begin
          if (drop_port_after[item.dest] > 0) begin
            drop_port_after[item.dest]--;
          end else begin
            drop_port_cells[item.dest]--;
            peers[item.dest].mark_dropped(item);
            return;
          end
        end
        entry = new();
        entry.kind = MESSAGE_CELL;
        entry.item = item;
        entry.target = item.dest;
        entry.arrival = at + lane.delay;
        insert_message(lane.outbound, entry);
        cells_to_peers++;
      end
    endfunction

    // tie a cell that the port sends itself to the reference cell
    function void link_self(cell_record item);
      for (int index = 0; index < self_pending.size() && index < 64; index++) begin
        if (self_pending[index].same_content(item)) begin
          item.reference = self_pending[index];
          self_pending.delete(index);
          return;
        end
      end
      fail($sformatf("port sent itself %s that was never queued", item.describe()));
    endfunction

    // deliver messages to the peers
    function void tick(real at);
      now = at;
      for (int lane = 0; lane < LANES; lane++) begin
        while (planes[lane].outbound.size() > 0 && planes[lane].outbound[0].arrival <= at) begin
          message item;
          item = planes[lane].outbound.pop_front();
          if (item.kind == MESSAGE_CELL) begin
            peers[item.target].on_cell(item.item, at);
          end else if (item.kind == MESSAGE_FIELDS && item.target == trace_source) begin
            $display("trace %0.1f: lane %0d carries request %0b %0d grant %0b %0d for %0d", at,
                     lane, item.has_request, item.request_total, item.has_grant,
                     item.grant_total, item.target);
            if (item.has_request) begin
              peers[item.target].on_request(item.request_total, at);
            end
            if (item.has_grant) begin
              peers[item.target].on_grant(item.grant_total, at, item.origin);
            end
          end else if (item.kind == MESSAGE_RESTART) begin
            peers[item.target].on_port_restart(at);
          end else begin
            if (item.has_request) begin
              peers[item.target].on_request(item.request_total, at);
            end
            if (item.has_grant) begin
              peers[item.target].on_grant(item.grant_total, at, item.origin);
            end
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (port != own) begin
          peers[port].tick(at);
        end
      end
    endfunction

    // work still owed at the end of a run
    function int owed(bit silent_drop);
      int count;
      for (int port = 0; port < PORTS; port++) begin
        count += egress[port].owed(silent_drop);
        if (port != own) begin
          count += streams[port].owed();
          count += peers[port].backlog.size();
        end
      end
      return count;
    endfunction

    function string owed_report(bit silent_drop);
      string text;
      text = "";
      for (int port = 0; port < PORTS; port++) begin
        int count;
        count = egress[port].owed(silent_drop);
        if (count > 0) begin
          text = {text, $sformatf(" egress from %0d owes %0d packets (%s);", port, count,
                                  egress[port].open != null ? "open" :
                                  egress[port].expected[0].describe())};
        end
        if (port != own && streams[port].owed() > 0) begin
          text = {text, $sformatf(" port %0d still expects %0d cells (peer read point %0d);",
                                  port, streams[port].owed(), peers[port].read_point)};
        end
        if (port != own && peers[port].backlog.size() > 0) begin
          text = {text, $sformatf(" peer %0d holds %0d cells (credit %0d, requested %0d);",
                                  port, peers[port].backlog.size(), peers[port].credit,
                                  peers[port].requested())};
        end
      end
      return text;
    endfunction
  endclass

endpackage
