diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 19:07:03.478397698 +0000
+++ b/tb/README.rst	2026-12-23 19:07:03.458633919 +0000
@@ -88,7 +88,9 @@
 since totals held in a long queue would fall out of date. A run can stop the
 repeats for a while, so that the slots after a peer's restart flag carry no
 other peer's totals, or keep them out of the four idle slots that follow one
-peer's changed totals.
+peer's changed totals. It can also hold one peer's changed totals back for a
+given slot number, which every plane then fills with them, followed by four
+bare idle blocks.
 
 From the port, a plane parses every block of its transmit lane. It checks sync
 headers, control types, the marker pattern, the idle CRC-8 and zero field, the
@@ -401,9 +403,27 @@
        start 100 to 150 ns after the last, and plane skews moving half a
        block a frame towards one of eight patterns within 3 words. LOST_CELLS
        must count exactly the 120 cells, with the other counters at 0.
+
+       Then the twelve peers 0, 1 and 3 to 12 each request one one-cell
+       packet and withhold the cell after the grant, so that the port
+       declares the twelve cells lost, with LOSS_TIMEOUT still at 552. These
+       peers stay idle, and each repeat of their unchanged totals by the
+       planes puts them back in the grant field's rotation. Port 15 then
+       requests one cell 40 times, each once its last cell has been
+       delivered. Its new request total is held for one slot, the same slot
+       number on all four planes, and four bare idle blocks follow it. The
+       first idle block at the transmit pins that names port 15 with the new
+       total must follow the first block at the receive pins with it within
+       the same 32.7 cycles as above, however many sources stand in the
+       rotation, and every one of the twelve peers must be named in a grant
+       field during the trials. The skews move half a block a frame from
+       where the earlier trials left them to 0, 2, 1 and 3 blocks, the widest
+       skew of the aligned set. LOST_CELLS must count exactly the twelve
+       cells, with the other counters at 0.
      - ``single_source_cycles_per_cell``, ``single_destination_cycles_per_cell``,
        ``new_grant_cycles`` (at most 32.7, 33.3 at the grade),
-       ``repeated_grant_cycles`` (at most 30.7, 31.3)
+       ``repeated_grant_cycles`` (at most 30.7, 31.3),
+       ``new_grant_flagged_cycles`` (at most 32.7, 33.3)
    * - ``jumbo``
      - A short packet to every other peer, then a 9000-byte packet to a peer
        that holds its grants (exactly 15 cells requested). While it waits, the
@@ -411,7 +431,25 @@
        behind held grants until
        ``ing_pkt_ready`` stays low, and a 9000-byte packet the other way with
        the egress stalling.
-     -
+
+       Then full load with the planes at 4 to 6 ns. Every peer keeps at least
+       60 cells of mixed sizes queued for the port, the ingress stream carries
+       mixed sizes to all 15 peers with ``ing_pkt_valid`` high in every cycle,
+       and ``egr_pkt_ready`` stays high. For 20,000 cycles from 3000 cycles
+       after the traffic starts, the bench notes every header and idle block
+       at the transmit pins whose grant field names a peer. A peer counts as
+       waiting in the rotation while the grant total last named for it leads
+       its cells out on the egress stream by more than four, the most that
+       can lie between the read and the egress pins (two in the delivery
+       queue, one in the reassembler and one held as residual bytes). The
+       lead only falls while the peer is not named, so it holds for the whole
+       gap. A waiting peer must be named again within 181 ns (181 core cycles
+       at 1.0 GHz, 199 at the grade), the bound that the interface gives for
+       full load, where a field value is sent once a cell time. A gap still
+       open at the end counts as well. The case fails if the ingress was idle
+       in any cycle or a peer held fewer than 60 cells, and the counters must
+       stay at 0.
+     - ``grant_field_gap_cycles`` (at most 181, 199 at the grade)
    * - ``review``
      - The second review's cases 1 to 4 (below), then a core reset with one
        plane's restart flags 50 ns late. Case 2 is run twice, the second time
@@ -930,7 +968,7 @@
 specification give. LOSS_TIMEOUT is 2048 or more on the port and on the peers,
 except in the grant field trials of ``single`` (below), and the ``control``
 run shows its write mask with 0xA5A5 and 0x5A5A. The
-interface warns that a value below 2688 at 1.0 GHz (2956 at the grade) can
+interface warns that a value below 2999 at 1.0 GHz (3298 at the grade) can
 declare healthy cells lost. That figure is for a fabric at its round-trip
 limit, and the runs that write 2048
 keep their planes within 13 ns, where no cell took longer than 1077 cycles.
@@ -960,7 +998,8 @@
   notes forbid it, and the Restart section of release 1.5 allows it.
 - The grant field trials of ``single`` write LOSS_TIMEOUT with 552, so that
   each trial's withheld cells are declared lost within 2 us. The only other
-  cell in flight is port 10's, which arrives within 100 cycles of its grant.
+  cells in flight are those of ports 10 and 15, which arrive within 100
+  cycles of their grant.
 
 Review coverage
 ---------------
@@ -1146,6 +1185,27 @@
   LOSS_TIMEOUT.
 - No rate is required of one flow alone, so ``single`` reports its rates
   without a bound.
+- The full-load case of ``jumbo`` also prints how many gaps spanned more
+  than 16 and more than 32 field values, without a bound. Lanes that take a
+  value in one cycle can show it at their pins a few blocks apart, so the
+  bench counts the distinct fields seen at the pins in the gap. The count
+  misses a peer's rotation value that repeats its new total, and its edges
+  are uncertain by a few values.
+- The longest gap of the full-load case depends on the phase of the grant
+  field against the blocks that the lanes write. Release 1.7, whose rotation
+  moves on by values that no lane sent, showed longest gaps of 314 to 414
+  cycles with seeds 1 to 12 at 1.0 GHz, all over the bound. At the grade
+  seeds 4, 5, 6 and 9 gave less than 352 cycles and were not measured
+  against the bound of 199.
+- The full-load case does not reach the interface's worst case: the ingress
+  limits the port, so the lanes carry cells in about 72% of their blocks (79%
+  at the grade), not back to back.
+- In the flagged trials of ``single`` a new total that no lane takes in the
+  cycle of its grant is late only when the rotation then passes port 15 at
+  the next takes as well. Release 1.7 was late beyond the bound in one to
+  three trials of 40, and with seeds 1 to 12 the case passed on it with
+  seeds 6, 7 and 8 at 1.0 GHz and 3 and 4 at the grade. The default seed
+  fails it at both.
 - The times at which ``latency`` marks plane 2 down were chosen from the
   port's present delays through the control port and from the lane pins to the
   merge. They cover the two cycles in which the merge still holds the cell. A
diff -ruN a/tb/fip_fabric_pkg.sv b/tb/fip_fabric_pkg.sv
--- a/tb/fip_fabric_pkg.sv	2026-12-23 19:07:03.478688313 +0000
+++ b/tb/fip_fabric_pkg.sv	2026-12-23 19:06:51.199265782 +0000
@@ -75,6 +75,11 @@
     int quiet_slots = 4;
     int quiet_left;
 
+    // one peer's totals kept out of the idle slots up to a given slot, which then carries them
+    int held_source = -1;
+    int held_frame;
+    int held_slot;
+
     // towards our port
     message inbound[$];
     cell_record waiting[$];
@@ -312,7 +317,7 @@
         if (restart[candidate] && now - flag_sent[candidate] < flag_spacing) begin
           continue;
         end
-        if (known[candidate] && (dirty[candidate] || restart[candidate])) begin
+        if (known[candidate] && (dirty[candidate] || restart[candidate]) && candidate != held_source) begin
           source = candidate;
           break;
         end
@@ -331,7 +336,7 @@
         for (int step = 1; step <= PORTS; step++) begin
           int candidate;
           candidate = (repeat_rotate + step) % PORTS;
-          if (known[candidate] && candidate != owner.own &&
+          if (known[candidate] && candidate != owner.own && candidate != held_source &&
               !(restart[candidate] && now - flag_sent[candidate] < flag_spacing)) begin
             source = candidate;
             repeat_rotate = candidate;
@@ -480,6 +485,17 @@
         end
       end
 
+      // held totals at their slot
+      if (held_source >= 0) begin
+        if (frame > held_frame || (frame == held_frame && slot > held_slot)) begin
+          fail($sformatf("bench: plane %0d missed the slot of the totals of port %0d", index,
+                         held_source));
+          held_source = -1;
+        end else if (frame == held_frame && slot == held_slot) begin
+          return held_totals();
+        end
+      end
+
       // directed cells at their slot
       if (scheduled.size() > 0) begin
         cell_record next;
@@ -495,8 +511,9 @@
         end
       end
 
-      // next waiting cell if it fits before the marker
-      if (waiting.size() > 0 && now + 7.05 * period < marker_time && !field_overdue(now)) begin
+      // next waiting cell if it fits before the marker and the held totals
+      if (waiting.size() > 0 && now + 7.05 * period < marker_time && !field_overdue(now) &&
+          !(held_source >= 0 && frame == held_frame && slot + BLOCKS_PER_CELL > held_slot)) begin
         current = waiting.pop_front();
         return start_cell(now);
       end
@@ -504,6 +521,19 @@
       return idle(now);
     endfunction
 
+    // the held peer's totals, then bare idle blocks in the next few slots that no changed
+    // total claims
+    function logic [65:0] held_totals();
+      int source;
+      source = held_source;
+      held_source = -1;
+      dirty[source] = 0;
+      quiet_left = quiet_slots;
+      owner.totals_emitted(source, request_count[source], grant_count[source]);
+      return idle_block(source, owner.own, request_total[source] & 31, owner.own,
+                        grant_total[source] & 31, 0);
+    endfunction
+
     function logic [65:0] start_cell(real now);
       int fate;
       fate = fate_at(now);
diff -ruN a/tb/fip_port_tb.sv b/tb/fip_port_tb.sv
--- a/tb/fip_port_tb.sv	2026-12-23 19:07:03.478776990 +0000
+++ b/tb/fip_port_tb.sv	2026-12-23 19:07:03.250079963 +0000
@@ -1350,6 +1350,7 @@
     if (test_name == "single") begin
       run_single();
       grant_field_of_new_total();
+      new_grant_past_flagged();
       finish_run();
     end
   end
@@ -1358,6 +1359,7 @@
     wait (start);
     if (test_name == "jumbo") begin
       run_jumbo();
+      grant_field_at_full_load();
       finish_run();
     end
   end
@@ -5372,7 +5374,11 @@
                phase, trial, total, figure, loss_after, repeat_figure);
     end
     grant_watching = 0;
+
+    // skews stop where they are, since a fall of a whole block in a frame on a slow lane clock
+    // leaves a frame of 2046 blocks
     for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].skew_target = net.planes[lane].skew;
       net.planes[lane].skew_step = 1.0;
       net.planes[lane].quiet_source = -1;
     end
@@ -5393,4 +5399,380 @@
     wait_delivered(5000.0, phase);
     expect_counters(zero, 0, lost_expected, 0, phase);
   endtask
+
+  // grant fields at the transmit pins with every peer and the ingress at full load. A source is
+  // taken as waiting in the rotation while the grant total last named for it leads its cells out
+  // on the egress stream by more than UNREAD_MARGIN, the cells that can lie between the read
+  // and the egress pins (two in the delivery queue, one in the reassembler, one residual)
+  localparam real FULL_LOAD_GAP_NS = 181.0;
+  localparam int FULL_LOAD_WARM_CYCLES = 3000;
+  localparam int FULL_LOAD_CYCLES = 20000;
+  localparam int FULL_LOAD_BACKLOG = 64;
+  localparam int UNREAD_MARGIN = 4;
+
+  bit gap_watching = 0;
+  real gap_window_start;
+  real gap_window_end;
+  int gap_block [LANES];
+  int field_log [$];
+  real field_log_time [$];
+  real named_time [PORTS];
+  int named_total [PORTS];
+  int grant_base [PORTS];
+  int out_base [PORTS];
+  int gaps_checked;
+  int gaps_passed_over;
+  int gaps_over;
+  int gaps_over_16;
+  int gaps_over_32;
+  real gap_worst;
+  real gap_worst_end;
+  int gap_worst_source;
+  int gap_worst_values;
+  real gap_first_end;
+  int gap_first_source;
+  int full_load_cycles;
+  int lane_blocks;
+  int lane_data_blocks;
+  int ingress_idle_cycles;
+  int ingress_stall_cycles_seen;
+  int backlog_least;
+
+  function automatic int cells_not_out(int source);
+    return named_total[source] - grant_base[source] -
+           (net.egress[source].cells_out() - out_base[source]);
+  endfunction
+
+  // lanes that wrote a value in one cycle can show it at their pins a few blocks apart, so the
+  // values sent since a source was named are counted as the distinct fields seen since then,
+  // which misses a source's rotation value that repeats its new total
+  function automatic int values_since(int source);
+    bit [511:0] seen;
+    seen = '0;
+    for (int index = field_log.size() - 1; index >= 0 && field_log_time[index] > named_time[source];
+         index--) begin
+      if (field_log[index][8:5] != source) begin
+        seen[field_log[index]] = 1'b1;
+      end
+    end
+    return $countones(seen) + 1;
+  endfunction
+
+  // from the last block that named a source to the given time
+  function automatic void check_gap(int source, real now, bit open);
+    real gap;
+    int values;
+    if (named_time[source] < 0.0 || now < gap_window_start) begin
+      return;
+    end
+    if (cells_not_out(source) <= UNREAD_MARGIN) begin
+      gaps_passed_over += !open;
+      return;
+    end
+    gap = (now - named_time[source]) / core_period;
+    values = values_since(source);
+    if (open && now - named_time[source] <= FULL_LOAD_GAP_NS) begin
+      return;
+    end
+    gaps_checked++;
+    gaps_over_16 += (values > 16);
+    gaps_over_32 += (values > 32);
+    if (gap > gap_worst) begin
+      gap_worst = gap;
+      gap_worst_end = now;
+      gap_worst_source = source;
+      gap_worst_values = values;
+    end
+    if (now - named_time[source] > FULL_LOAD_GAP_NS) begin
+      if (gaps_over == 0) begin
+        gap_first_end = now;
+        gap_first_source = source;
+      end
+      gaps_over++;
+    end
+  endfunction
+
+  function automatic void field_seen(int target, int total);
+    int difference;
+    if (field_log.size() == 0 || field_log[$] != 32'({target[3:0], total[4:0]})) begin
+      field_log.push_back({target[3:0], total[4:0]});
+      field_log_time.push_back($realtime);
+    end
+    while (field_log_time[0] < $realtime - 2000.0) begin
+      void'(field_log.pop_front());
+      void'(field_log_time.pop_front());
+    end
+    if (target == own || named_time[target] == $realtime) begin
+      return;
+    end
+    check_gap(target, $realtime, 0);
+    difference = (total - named_total[target]) & 31;
+    if (difference < 16) begin
+      named_total[target] += difference;
+    end
+    named_time[target] = $realtime;
+  endfunction
+
+  always @(posedge tx_clk) begin
+    logic [65:0] blocks [LANES];
+    blocks[0] = tx_data0;
+    blocks[1] = tx_data1;
+    blocks[2] = tx_data2;
+    blocks[3] = tx_data3;
+    if (gap_watching && tx_rst_n === 1'b1 && $realtime <= gap_window_end) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if ($realtime > gap_window_start) begin
+          lane_blocks++;
+          lane_data_blocks += (blocks[lane][65:64] === SYNC_DATA);
+        end
+        if (blocks[lane][65:64] === SYNC_DATA) begin
+          if (gap_block[lane] == 0) begin
+            field_seen(blocks[lane][32:29], blocks[lane][28:24]);
+          end
+          gap_block[lane] = (gap_block[lane] + 1) % BLOCKS_PER_CELL;
+        end else begin
+          gap_block[lane] = 0;
+          if (blocks[lane][65:64] === SYNC_CONTROL && blocks[lane][63:56] === TYPE_IDLE &&
+              blocks[lane][33] === 1'b0) begin
+            field_seen(blocks[lane][42:39], blocks[lane][38:34]);
+          end
+        end
+      end
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (gap_watching && $realtime > gap_window_start && $realtime <= gap_window_end) begin
+      full_load_cycles++;
+      ingress_idle_cycles += (ing_pkt_valid !== 1'b1);
+      ingress_stall_cycles_seen += (ing_pkt_ready !== 1'b1);
+      for (int port = 0; port < PORTS; port++) begin
+        if (port != own && net.peers[port].backlog.size() < backlog_least) begin
+          backlog_least = net.peers[port].backlog.size();
+        end
+      end
+    end
+  end
+
+  // every peer keeps cells of random lengths queued for the port and the ingress sends to every
+  // peer in every cycle, through a fabric of a few nanoseconds
+  task automatic grant_field_at_full_load();
+    real delays [LANES] = '{4.0, 5.0, 4.5, 6.0};
+    int never;
+    watchdog_ns = $realtime + 60000.0;
+    phase = "grant field at full load";
+    drain_traffic(phase);
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].delay = delays[lane];
+    end
+    clear_counters();
+
+    // counts from here, with every grant delivered
+    for (int port = 0; port < PORTS; port++) begin
+      grant_base[port] = net.peers[port].grant_received;
+      named_total[port] = grant_base[port];
+      out_base[port] = net.egress[port].cells_out();
+      named_time[port] = -1.0;
+      if (port != own) begin
+        peer_active[port] = FULL_LOAD_BACKLOG;
+        peer_size_mode[port] = 0;
+        ingress_dests.push_back(port);
+      end
+    end
+    ingress_size_mode = 0;
+    ingress_gap_percent = 0;
+    egress_ready_percent = 100;
+    field_log.delete();
+    field_log_time.delete();
+    gap_worst = 0.0;
+    backlog_least = FULL_LOAD_BACKLOG;
+    gap_window_start = $realtime + FULL_LOAD_WARM_CYCLES * core_period;
+    gap_window_end = gap_window_start + FULL_LOAD_CYCLES * core_period;
+    gap_watching = 1;
+    traffic_until = 1.0e18;
+    wait_until(gap_window_end + 2.0);
+
+    // sources not named again by the end
+    never = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      if (port != own) begin
+        never += (named_time[port] < 0.0);
+        check_gap(port, gap_window_end, 1);
+      end
+    end
+    gap_watching = 0;
+    stop_traffic();
+    wait_delivered(20000.0, phase);
+
+    $display("%s: %0d gaps of waiting sources, %0d more with %0d or fewer cells not out, %0d over 16 field values and %0d over 32, the longest %0.1f cycles (%0d values) for source %0d ending at %0.1f ns",
+             phase, gaps_checked, gaps_passed_over, UNREAD_MARGIN, gaps_over_16, gaps_over_32, gap_worst,
+             gap_worst_values, gap_worst_source, gap_worst_end);
+    $display("%s: ingress idle in %0d and stalled in %0d of %0d cycles, at least %0d cells queued at every peer, cells in %0.1f%% of the transmit blocks",
+             phase, ingress_idle_cycles, ingress_stall_cycles_seen, full_load_cycles, backlog_least,
+             100.0 * lane_data_blocks / lane_blocks);
+    $display("FIGURE grant_field_gap_cycles %0.1f", gap_worst);
+    if (ingress_idle_cycles > 0 || backlog_least < 60 || never > 0 || gaps_checked < 10 * (PORTS - 1)) begin
+      fail($sformatf("bench: %s, ingress idle in %0d cycles, %0d cells queued at a peer, %0d sources never named, %0d gaps checked",
+                     phase, ingress_idle_cycles, backlog_least, never, gaps_checked));
+    end
+    if (gaps_over > 0) begin
+      fail($sformatf("%s: in %0d of %0d gaps a waiting source was named again on tx_data after more than %0.1f cycles, the first ending at %0.1f ns (source %0d), the longest %0.1f cycles ending at %0.1f ns (source %0d)",
+                     phase, gaps_over, gaps_checked, FULL_LOAD_GAP_NS / core_period, gap_first_end,
+                     gap_first_source, gap_worst, gap_worst_end, gap_worst_source));
+    end
+    expect_clean_counters(phase);
+  endtask
+
+  // sources whose last cells were lost repeat their request totals, which puts them in the grant
+  // field's rotation, while port 15 requests one cell at a time
+  localparam int FLAGGED_PEERS = 12;
+  localparam int FLAGGED_TRIALS = 40;
+
+  // port 15's new total in one slot of every plane, a few slots after the latest plane
+  task automatic hold_totals_for_slot(int source);
+    int frame;
+    int slot;
+    bit ready;
+    ready = 0;
+    while (!ready) begin
+      frame = net.planes[0].frame;
+      slot = 0;
+      ready = 1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (net.planes[lane].frame != frame || net.planes[lane].slot < 1 ||
+            net.planes[lane].slot > FRAME_BLOCKS - 100) begin
+          ready = 0;
+        end
+        slot = net.planes[lane].slot > slot ? net.planes[lane].slot : slot;
+      end
+      if (!ready) begin
+        cycles(1);
+      end
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].held_source = source;
+      net.planes[lane].held_frame = frame;
+      net.planes[lane].held_slot = slot + 16;
+    end
+  endtask
+
+  task automatic new_grant_past_flagged();
+    real skews [LANES] = '{0.0, 2.0, 1.0, 3.0};
+    logic [31:0] zero [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
+    int flagged [$];
+    int named [PORTS];
+    peer requester;
+    packet item;
+    int total;
+    int over;
+    real started;
+    real figure;
+    real worst;
+    real worst_time;
+    real sum;
+    logic [31:0] lost;
+    watchdog_ns = $realtime + FLAGGED_TRIALS * 1500.0 + 20000.0;
+    phase = "new grant past flagged sources";
+
+    // the widest skew of the aligned set, reached at half a block a frame. The lane offsets stay
+    // as the last trials left them, since a trial here is far shorter than a frame
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].skew_step = 0.5;
+      net.planes[lane].skew_target = skews[lane];
+    end
+    wait_delivered(5000.0, phase);
+    requester = net.peers[15];
+    if (requester.backlog.size() != 0 || requester.requested() != 0) begin
+      fail($sformatf("bench: %s, port 15 holds %0d cells", phase, requester.backlog.size()));
+    end
+    write_register(REG_LOSS_TIMEOUT, WITHHELD_LOSS_TIMEOUT);
+    clear_counters();
+
+    // one cell of each flagged peer granted and withheld
+    for (int port = 0; port < PORTS && flagged.size() < FLAGGED_PEERS; port++) begin
+      if (port != own && port != requester.id) begin
+        flagged.push_back(port);
+        item = new_peer_packet(port, PAYLOAD_BYTES);
+        item.cells[0].corrupt = 3;
+        net.peers[port].add_packet(item);
+      end
+    end
+    started = $realtime;
+    lost = 0;
+    while (lost[15:0] < FLAGGED_PEERS && $realtime - started < (2 * WITHHELD_LOSS_TIMEOUT + 1000) * core_period) begin
+      wait_ns(50.0);
+      read_register(REG_LOST_CELLS, lost);
+    end
+    if (lost[15:0] != FLAGGED_PEERS) begin
+      fail($sformatf("%s: LOST_CELLS is %0d %0.0f ns after %0d withheld cells were requested, expected %0d",
+                     phase, lost[15:0], $realtime - started, FLAGGED_PEERS, FLAGGED_PEERS));
+    end
+    foreach (flagged[index]) begin
+      named[flagged[index]] = net.grant_fields[flagged[index]];
+    end
+
+    over = 0;
+    worst = 0.0;
+    worst_time = 0.0;
+    sum = 0.0;
+    for (int trial = 0; trial < FLAGGED_TRIALS; trial++) begin
+      wait_ns(100.0 + ($urandom() % 5000) / 100.0);
+
+      // one cell requested, the total in one slot of every plane
+      total = (requester.request_total + 1) & 31;
+      request_watch_total = total;
+      request_watch_seen = -1.0;
+      request_watch_source = requester.id;
+      watch_grant(requester.id, total);
+      hold_totals_for_slot(requester.id);
+      item = new_peer_packet(requester.id, 1 + $urandom() % PAYLOAD_BYTES);
+      requester.add_packet(item);
+      started = $realtime;
+      while (grant_watch_seen[requester.id] < 0.0 && $realtime - started < 2000.0) begin
+        cycles(1);
+      end
+      request_watch_source = -1;
+      if (request_watch_seen < 0.0 || grant_watch_seen[requester.id] < 0.0) begin
+        fail($sformatf("%s: trial %0d, request total %0d of port 15 %s, no grant field with it after %0.0f ns",
+                       phase, trial, total, request_watch_seen < 0.0 ? "never at the receive pins" : "received",
+                       $realtime - started));
+        break;
+      end
+      figure = (grant_watch_seen[requester.id] - request_watch_seen) / core_period;
+      sum += figure;
+      if (figure > worst) begin
+        worst = figure;
+        worst_time = grant_watch_seen[requester.id];
+      end
+      if (figure * core_period > new_grant_bound()) begin
+        over++;
+      end
+      $display("%s: trial %0d, total %0d at the transmit pins %0.1f cycles after the receive pins",
+               phase, trial, total, figure);
+      wait_packet(item, 3000.0, phase);
+    end
+    grant_watching = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].skew_target = net.planes[lane].skew;
+      net.planes[lane].skew_step = 1.0;
+    end
+
+    $display("%s: %0d flagged sources, mean %0.1f cycles to the new total, bound %0.1f, over %0d trials",
+             phase, FLAGGED_PEERS, sum / FLAGGED_TRIALS, new_grant_bound() / core_period, FLAGGED_TRIALS);
+    $display("FIGURE new_grant_flagged_cycles %0.1f", worst);
+    if (over > 0) begin
+      fail($sformatf("%s: in %0d of %0d trials the grant field took up to %0.1f cycles from the request total at the receive pins, at %0.1f ns, bound %0.1f",
+                     phase, over, FLAGGED_TRIALS, worst, worst_time, new_grant_bound() / core_period));
+    end
+
+    // a lost grant is repeated
+    foreach (flagged[index]) begin
+      if (net.grant_fields[flagged[index]] == named[flagged[index]]) begin
+        fail($sformatf("%s: no grant field named port %0d, whose last cell was lost, during the trials",
+                       phase, flagged[index]));
+      end
+    end
+    wait_delivered(5000.0, phase);
+    expect_counters(zero, 0, FLAGGED_PEERS, 0, phase);
+  endtask
 endmodule
