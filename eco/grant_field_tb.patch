diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -87,7 +87,8 @@
 A relayed cell carries the port's totals only when the plane has news of them,
 since totals held in a long queue would fall out of date. A run can stop the
 repeats for a while, so that the slots after a peer's restart flag carry no
-other peer's totals.
+other peer's totals, or keep them out of the four idle slots that follow one
+peer's changed totals.
 
 From the port, a plane parses every block of its transmit lane. It checks sync
 headers, control types, the marker pattern, the idle CRC-8 and zero field, the
@@ -293,6 +294,19 @@
        one after the other (LOST_CELLS 15) while port 9 keeps sending. When
        port 3 hears again, a new packet of it must arrive within 12,000
        cycles, and LOST_CELLS must stay at 15.
+
+       Then a core reset as port 12 with LOSS_TIMEOUT 2048 on the port and the
+       peers and the planes at 8 to 12 ns, while port 9 keeps sending. The
+       fabric holds one cell of port 3 for 17 × LOSS_TIMEOUT + 3000 cycles.
+       Port 3 then hears nothing from the port while it requests 15 more
+       cells, which the port grants and declares lost, and LOST_CELLS must
+       read 16 before the held cell arrives. The held cell arrives behind the
+       read point and is dropped (WINDOW_DROPS 1). Because port 3 sent it
+       before the grants that it missed, the drop must not end the repeats of
+       port 3's grant total, and once port 3 hears again a new packet of it
+       must arrive within 12,000 cycles. Port 3 then sends the 15 granted
+       cells, which are dropped as well, so LOST_CELLS and WINDOW_DROPS must
+       read exactly 16, with the other counters at 0.
      -
    * - ``planes``
      - A corrupted marker (ALIGN_LOSSES exactly 1, no loss). Planes 0, 2 and 3
@@ -365,7 +379,31 @@
    * - ``single``
      - One peer to the port and the port to one peer, 1500-byte packets, with
        a 4 ns fabric.
-     - ``single_source_cycles_per_cell``, ``single_destination_cycles_per_cell``
+
+       Then 40 trials in which port 15, with nothing outstanding at the port,
+       requests three one-cell packets that are dropped on the way, while the
+       port's ingress and the other peers are idle and the planes repeat all
+       fifteen peers' totals, with LOSS_TIMEOUT at 552. The first idle block
+       at the transmit pins that names port 15 with the new total must follow
+       the first block at the receive pins with the new request total within
+       12.5 core cycles from the pins through the merge (Latency in the
+       specification), 3 for the three grants, 1 to the grant field and 10 to
+       ``tx_data`` (Request and grant loop), and ``ELASTIC_DEPTH``/2 + 2
+       blocks for the widest skew of the aligned set and the ``tx_clk`` in
+       which the bench sees the block, 32.7 cycles at 1.0 GHz. Once
+       LOST_CELLS counts the cells, a grant to port 10 moves the field, which
+       rests there while the planes repeat no totals, and one repeat of port
+       15's totals must bring the field back within 2 cycles less, since the
+       cycle that sets the repeat flag takes the place of the three grants.
+       The four idle slots after each of these totals of port 15 carry no
+       repeats, because the port's merge replaces a lane's waiting event with
+       a newer one. Each trial brings new lane clock offsets within 90 ppm, a
+       start 100 to 150 ns after the last, and plane skews moving half a
+       block a frame towards one of eight patterns within 3 words. LOST_CELLS
+       must count exactly the 120 cells, with the other counters at 0.
+     - ``single_source_cycles_per_cell``, ``single_destination_cycles_per_cell``,
+       ``new_grant_cycles`` (at most 32.7, 33.3 at the grade),
+       ``repeated_grant_cycles`` (at most 30.7, 31.3)
    * - ``jumbo``
      - A short packet to every other peer, then a 9000-byte packet to a peer
        that holds its grants (exactly 15 cells requested). While it waits, the
@@ -890,7 +928,8 @@
 
 Every run keeps the port inside the ranges that the interface and the
 specification give. LOSS_TIMEOUT is 2048 or more on the port and on the peers,
-and the ``control`` run shows its write mask with 0xA5A5 and 0x5A5A. The
+except in the grant field trials of ``single`` (below), and the ``control``
+run shows its write mask with 0xA5A5 and 0x5A5A. The
 interface warns that a value below 2688 at 1.0 GHz (2956 at the grade) can
 declare healthy cells lost. That figure is for a fabric at its round-trip
 limit, and the runs that write 2048
@@ -905,7 +944,7 @@
 
 Where a fault breaks a block or a cell, the interface gives the outcome (a
 CRC failure, a duplicate, a lost or late cell, a missing marker, a lane out of
-the window). Four other conditions are kept because the checks they carry
+the window). Five other conditions are kept because the checks they carry
 need them:
 
 - In the full-window trials each source sends its sixteenth cell before the
@@ -919,6 +958,9 @@
 - In the transmit resets of ``core_tx_resets``, ``tx_rst_n`` is released
   after ``core_rst_n``. The Resets table of the interface and the integration
   notes forbid it, and the Restart section of release 1.5 allows it.
+- The grant field trials of ``single`` write LOSS_TIMEOUT with 552, so that
+  each trial's withheld cells are declared lost within 2 us. The only other
+  cell in flight is port 10's, which arrives within 100 cycles of its grant.
 
 Review coverage
 ---------------
@@ -1102,7 +1144,7 @@
   restart sequences. The directed restart trials therefore obtain every grant
   of a round before the first flag, so that no grant is held past
   LOSS_TIMEOUT.
-- No rate is required of one flow alone, so ``single`` reports its figures
+- No rate is required of one flow alone, so ``single`` reports its rates
   without a bound.
 - The times at which ``latency`` marks plane 2 down were chosen from the
   port's present delays through the control port and from the lane pins to the
diff -ruN a/tb/fip_fabric_pkg.sv b/tb/fip_fabric_pkg.sv
--- a/tb/fip_fabric_pkg.sv
+++ b/tb/fip_fabric_pkg.sv
@@ -68,8 +68,12 @@
     real flag_spacing = 0.0;
     real flag_sent[PORTS] = '{default: -1.0e18};
 
-    // idle slots that no changed total claims repeat a peer's totals
+    // idle slots that no changed total claims repeat a peer's totals, except for the few
+    // slots that follow a changed total of a given peer
     bit repeat_totals = 1;
+    int quiet_source = -1;
+    int quiet_slots = 4;
+    int quiet_left;
 
     // towards our port
     message inbound[$];
@@ -299,6 +303,7 @@
 
     function logic [65:0] idle(real now);
       int source;
+      bit changed;
       logic [65:0] block;
       source = -1;
       for (int step = 1; step <= PORTS; step++) begin
@@ -312,6 +317,12 @@
           break;
         end
       end
+      changed = source >= 0;
+      if (!changed && quiet_left > 0) begin
+        quiet_left--;
+        return bare_idle_block();
+      end
+
       // peers' totals are current on every plane, so they may be repeated, but our
       // own relayed totals are sent once because a repeat could be far out of date.
       // Repeats turn on a pointer of their own, so that every peer's grant comes round
@@ -355,6 +366,9 @@
         block = idle_block(source, owner.own, request_total[source] & 31, owner.own,
                            grant_total[source] & 31, 0);
         dirty[source] = 0;
+        if (changed && source == quiet_source) begin
+          quiet_left = quiet_slots;
+        end
         owner.totals_emitted(source, request_count[source], grant_count[source]);
         if (source == owner.trace_source) begin
           $display("trace %0.1f: lane %0d sends request %0d grant %0d of %0d", now, index,
diff -ruN a/tb/fip_port_tb.sv b/tb/fip_port_tb.sv
--- a/tb/fip_port_tb.sv
+++ b/tb/fip_port_tb.sv
@@ -381,6 +381,11 @@
 
   real flag_first [PORTS] = '{default: -1.0};
 
+  // first idle block at the receive pins with a given request total of a peer
+  int request_watch_source = -1;
+  int request_watch_total;
+  real request_watch_seen = -1.0;
+
   function automatic void watch_receive_lane(int lane);
     if (rx_valid[lane] !== 1'b1) begin
       return;
@@ -390,6 +395,13 @@
         flag_first[rx_data[lane][55:52]] < 0.0) begin
       flag_first[rx_data[lane][55:52]] = $realtime;
     end
+    if (request_watch_source >= 0 && request_watch_seen < 0.0 &&
+        rx_data[lane][65:64] === SYNC_CONTROL && rx_data[lane][63:56] === TYPE_IDLE &&
+        rx_data[lane][33] === 1'b0 && rx_data[lane][7:0] === crc8_of(rx_data[lane][63:8]) &&
+        rx_data[lane][55:52] === 4'(request_watch_source) && rx_data[lane][51:48] === 4'(own) &&
+        rx_data[lane][47:43] === 5'(request_watch_total)) begin
+      request_watch_seen = $realtime;
+    end
     if (rx_data[lane] === marker_block()) begin
       marker_taken[lane].push_back($realtime);
       blocks_after_marker[lane] = 0;
@@ -1279,6 +1291,7 @@
     if (test_name == "loss") begin
       run_loss();
       grants_while_deaf();
+      late_then_deaf();
       finish_run();
     end
   end
@@ -1336,6 +1349,7 @@
     wait (start);
     if (test_name == "single") begin
       run_single();
+      grant_field_of_new_total();
       finish_run();
     end
   end
@@ -4723,6 +4737,105 @@
     expect_register(REG_LOST_CELLS, 32'hFFFF, MAX_REQUESTED, phase);
   endtask
 
+  // a cell of port 3 is held in the fabric until after the port has declared it and the 15
+  // cells that port 3 then requests while it hears nothing lost. The held cell is dropped
+  // behind the read point, and since port 3 sent it before the missed grants, the port must
+  // still show port 3 its grant total once port 3 hears again
+  task automatic late_then_deaf();
+    real skews [LANES] = '{0.0, 2.0, 1.0, 3.0};
+    real delays [LANES] = '{8.0, 10.0, 9.0, 12.0};
+    logic [31:0] zero [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
+    peer deaf;
+    packet early;
+    packet later;
+    real started;
+    real heard;
+    real late_arrival;
+    logic [31:0] lost;
+    logic [31:0] drops;
+    watchdog_ns = $realtime + 80000.0;
+    phase = "late cell of a source that then hears nothing";
+
+    // port 3 starts from zero, as port 12
+    restart_as_port(12, DEFAULT_LOSS_TIMEOUT, phase);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (net.planes[lane].skew != skews[lane]) begin
+        fail($sformatf("bench: %s, plane %0d at skew %0.1f", phase, lane, net.planes[lane].skew));
+      end
+    end
+    planes_at(skews, delays);
+    wait_ns(500.0);
+    clear_counters();
+    deaf = net.peers[3];
+    peer_active[9] = 2;
+    peer_size_mode[9] = 3;
+    traffic_until = 1.0e18;
+
+    // the held cell, then 15 cells granted while port 3 hears nothing
+    early = new_peer_packet(3, PAYLOAD_BYTES);
+    early.cells[0].extra_delay = (17 * DEFAULT_LOSS_TIMEOUT + 3000) * core_period;
+    deaf.add_packet(early);
+    started = $realtime;
+    while (early.cells[0].sent_time == 0.0 && $realtime - started < 3000.0) begin
+      cycles(2);
+    end
+    if (early.cells[0].sent_time == 0.0) begin
+      fail($sformatf("%s: %s not sent %0.0f ns after it was queued", phase, early.describe(),
+                     $realtime - started));
+      return;
+    end
+    late_arrival = early.cells[0].sent_time + early.cells[0].extra_delay;
+    net.deaf[3] = 1;
+    for (int count = 0; count < MAX_REQUESTED; count++) begin
+      packet item;
+      item = new_peer_packet(3, PAYLOAD_BYTES);
+      net.cell_lost(item.cells[0], FATE_LOST);
+      deaf.add_packet(item);
+    end
+
+    // one loss timeout for each of the 16 cells, all before the held cell arrives
+    started = $realtime;
+    lost = 0;
+    while (lost[15:0] < MAX_REQUESTED + 1 && $realtime < late_arrival) begin
+      wait_ns(500.0);
+      read_register(REG_LOST_CELLS, lost);
+    end
+    read_register(REG_WINDOW_DROPS, drops);
+    $display("%s: LOST_CELLS %0d after %0.0f ns, %0.0f ns before the held cell arrives, port 3 requested %0d and heard grant total %0d",
+             phase, lost[15:0], $realtime - started, late_arrival - $realtime, deaf.request_total,
+             deaf.grant_received);
+    if (lost[15:0] != MAX_REQUESTED + 1 || drops[15:0] != 0) begin
+      fail($sformatf("%s: LOST_CELLS is %0d and WINDOW_DROPS %0d before the held cell arrives, expected 16 and 0",
+                     phase, lost[15:0], drops[15:0]));
+    end
+
+    // the held cell is dropped
+    while ($realtime < late_arrival + 500.0) begin
+      cycles(10);
+    end
+    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h1, {phase, ", held cell"});
+
+    // it hears again, with one more packet for the port
+    heard = $realtime;
+    net.deaf[3] = 0;
+    later = new_peer_packet(3, 2 * PAYLOAD_BYTES);
+    deaf.add_packet(later);
+    while (!later.delivered && $realtime - heard < 12000.0 * core_period) begin
+      cycles(10);
+    end
+    $display("%s: port 3 requested %0d and heard grant total %0d, new packet delivered %0.0f ns after it hears again",
+             phase, deaf.request_total, deaf.grant_received, later.delivered ? later.done_time - heard : -1.0);
+    if (!later.delivered) begin
+      fail($sformatf("%s: %s not delivered %0.0f ns after port 3 heard the port again, with %0d cells requested and %0d granted",
+                     phase, later.describe(), $realtime - heard, deaf.request_total, deaf.grant_received));
+    end
+    stop_traffic();
+    wait_delivered(10000.0, phase);
+
+    // port 3 sends the 15 cells once it hears their grants, and they are dropped as well
+    expect_counters(zero, MAX_REQUESTED + 1, MAX_REQUESTED + 1, 0, phase);
+  endtask
+
   // from a block at the receive pins to a field that it changes at the transmit pins: the
   // receive path and merge with the aligned set's widest skew, the grant field register,
   // and the transmit lane with its fifo full ahead of the block
@@ -5049,4 +5162,235 @@
     end
     expect_counters(zero, 0, data[15:0], -1, phase);
   endtask
+
+  // first idle block at the transmit pins whose grant field names a target with a given total,
+  // from the call on or from the first such block of another target
+  int grant_watch_total [PORTS] = '{default: -1};
+  int grant_watch_behind [PORTS] = '{default: -1};
+  real grant_watch_seen [PORTS] = '{default: -1.0};
+  bit grant_watching = 0;
+
+  function automatic void watch_grant(int target, int total, int behind = -1);
+    grant_watch_total[target] = total;
+    grant_watch_behind[target] = behind;
+    grant_watch_seen[target] = -1.0;
+    grant_watching = 1;
+  endfunction
+
+  always @(posedge tx_clk) begin
+    logic [65:0] blocks [LANES];
+    blocks[0] = tx_data0;
+    blocks[1] = tx_data1;
+    blocks[2] = tx_data2;
+    blocks[3] = tx_data3;
+    if (grant_watching && tx_rst_n === 1'b1) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        int target;
+        if (blocks[lane][65:64] === SYNC_CONTROL && blocks[lane][63:56] === TYPE_IDLE &&
+            blocks[lane][33] === 1'b0 && blocks[lane][7:0] === crc8_of(blocks[lane][63:8])) begin
+          target = blocks[lane][42:39];
+          if (grant_watch_total[target] == blocks[lane][38:34] && grant_watch_seen[target] < 0.0 &&
+              (grant_watch_behind[target] < 0 || grant_watch_seen[grant_watch_behind[target]] >= 0.0)) begin
+            grant_watch_seen[target] = $realtime;
+          end
+        end
+      end
+    end
+  end
+
+  localparam int WITHHELD_LOSS_TIMEOUT = 552;
+  localparam int GRANT_FIELD_TRIALS = 40;
+
+  // bounds from a block at the receive pins to a field at the transmit pins
+  function automatic real new_grant_bound();
+    return 26.5 * core_period + (SKEW_WORDS + 2.0) * BLOCK_PERIOD;
+  endfunction
+
+  function automatic real repeat_bound();
+    return 24.5 * core_period + (SKEW_WORDS + 2.0) * BLOCK_PERIOD;
+  endfunction
+
+  // the next idle slot of every plane carries the peer's unchanged totals
+  task automatic repeat_totals_of(peer source);
+    request_watch_total = source.request_total & 31;
+    request_watch_seen = -1.0;
+    request_watch_source = source.id;
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].mark_dirty(source.id, $realtime);
+    end
+  endtask
+
+  // a peer with nothing outstanding requests three cells and withholds them while the other
+  // peers are idle and repeat their totals
+  task automatic grant_field_of_new_total();
+    real skew_sets [8][LANES] = '{'{0.0, 1.0, 1.0, 0.0}, '{0.0, 3.0, 1.0, 2.0},
+                                  '{3.0, 0.0, 2.0, 1.0}, '{1.5, 2.5, 0.0, 3.0},
+                                  '{0.0, 0.0, 0.0, 0.0}, '{2.0, 1.0, 3.0, 0.5},
+                                  '{3.0, 3.0, 0.0, 0.0}, '{0.5, 2.0, 1.0, 2.5}};
+    logic [31:0] zero [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
+    peer withheld;
+    peer other;
+    packet probe;
+    int total;
+    int lost_expected;
+    int over;
+    int repeats_over;
+    real started;
+    real figure;
+    real worst;
+    real sum;
+    real first_lost;
+    real loss_after;
+    real repeat_figure;
+    real repeat_worst;
+    real repeat_sum;
+    logic [31:0] lost;
+    watchdog_ns = $realtime + GRANT_FIELD_TRIALS * 6000.0 + 20000.0;
+    phase = "grant field of a new request total";
+
+    drain_traffic(phase);
+    withheld = net.peers[15];
+    other = net.peers[10];
+
+    // skews move half a block a frame, so that a falling skew on a slow lane clock still leaves
+    // 2047 blocks. The port's merge keeps one waiting event a lane and a newer one replaces it,
+    // so the slots after port 15's new total carry no repeats that could replace it there
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].delay = 4.0;
+      net.planes[lane].skew_step = 0.5;
+      net.planes[lane].quiet_source = withheld.id;
+      for (int port = 0; port < PORTS; port++) begin
+        if (port != own && !net.planes[lane].known[port]) begin
+          fail($sformatf("bench: %s, plane %0d does not repeat the totals of port %0d", phase, lane, port));
+        end
+      end
+    end
+    if (withheld.backlog.size() != 0 || withheld.requested() != 0) begin
+      fail($sformatf("bench: %s, port 15 holds %0d cells", phase, withheld.backlog.size()));
+    end
+    write_register(REG_LOSS_TIMEOUT, WITHHELD_LOSS_TIMEOUT);
+    wait_ns(500.0);
+    clear_counters();
+
+    lost_expected = 0;
+    over = 0;
+    repeats_over = 0;
+    worst = 0.0;
+    sum = 0.0;
+    repeat_worst = -1.0e9;
+    repeat_sum = 0.0;
+    for (int trial = 0; trial < GRANT_FIELD_TRIALS; trial++) begin
+      // phases
+      for (int lane = 0; lane < LANES; lane++) begin
+        net.planes[lane].skew_target = skew_sets[trial % 8][lane];
+        lane_ppm[lane] = -90.0 + ($urandom() % 1801) / 10.0;
+      end
+      lane_ppm[LANES] = -85.0 + ($urandom() % 1701) / 10.0;
+      wait_ns(100.0 + ($urandom() % 5000) / 100.0);
+
+      // three cells requested, and dropped on the way
+      total = (withheld.request_total + 3) & 31;
+      request_watch_total = total;
+      request_watch_seen = -1.0;
+      request_watch_source = withheld.id;
+      watch_grant(withheld.id, total);
+      for (int count = 0; count < 3; count++) begin
+        packet item;
+        item = new_peer_packet(withheld.id, PAYLOAD_BYTES);
+        item.cells[0].corrupt = 3;
+        withheld.add_packet(item);
+      end
+      started = $realtime;
+      while (grant_watch_seen[withheld.id] < 0.0 && $realtime - started < 2000.0) begin
+        cycles(1);
+      end
+      request_watch_source = -1;
+      if (request_watch_seen < 0.0 || grant_watch_seen[withheld.id] < 0.0) begin
+        fail($sformatf("%s: trial %0d, request total %0d of port 15 %s, no grant field with it after %0.0f ns",
+                       phase, trial, total, request_watch_seen < 0.0 ? "never at the receive pins" : "received",
+                       $realtime - started));
+        break;
+      end
+      figure = (grant_watch_seen[withheld.id] - request_watch_seen) / core_period;
+      sum += figure;
+      worst = figure > worst ? figure : worst;
+      if (figure * core_period > new_grant_bound()) begin
+        over++;
+      end
+
+      // the three losses
+      lost_expected += 3;
+      first_lost = -1.0;
+      lost = 0;
+      while (lost[15:0] < lost_expected &&
+             $realtime - started < (3 * (WITHHELD_LOSS_TIMEOUT + 16) + 400) * core_period) begin
+        wait_ns(16.0);
+        read_register(REG_LOST_CELLS, lost);
+        if (first_lost < 0.0 && lost[15:0] > lost_expected - 3) begin
+          first_lost = $realtime;
+        end
+      end
+      if (lost[15:0] != lost_expected) begin
+        fail($sformatf("%s: trial %0d, LOST_CELLS is %0d, expected %0d", phase, trial, lost[15:0],
+                       lost_expected));
+        break;
+      end
+      loss_after = (first_lost - grant_watch_seen[withheld.id]) / core_period;
+
+      // another peer's grant moves the field, which rests there while the planes repeat no
+      // totals, and a repeat of port 15's request total must bring its grant total back
+      for (int lane = 0; lane < LANES; lane++) begin
+        net.planes[lane].repeat_totals = 0;
+      end
+      watch_grant(other.id, (other.request_total + 1) & 31);
+      watch_grant(withheld.id, total, other.id);
+      probe = new_peer_packet(other.id, PAYLOAD_BYTES);
+      other.add_packet(probe);
+      wait_packet(probe, 3000.0, phase);
+      if (grant_watch_seen[other.id] < 0.0) begin
+        fail($sformatf("%s: trial %0d, no grant field for port 10", phase, trial));
+        break;
+      end
+      wait_ns(20.0);
+      repeat_totals_of(withheld);
+      started = $realtime;
+      while ((grant_watch_seen[withheld.id] < 0.0 || request_watch_seen < 0.0) && $realtime - started < 2000.0) begin
+        cycles(1);
+      end
+      request_watch_source = -1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        net.planes[lane].repeat_totals = 1;
+      end
+      repeat_figure = grant_watch_seen[withheld.id] < 0.0 ? 1.0e9 :
+                      (grant_watch_seen[withheld.id] - request_watch_seen) / core_period;
+      repeat_worst = repeat_figure > repeat_worst ? repeat_figure : repeat_worst;
+      repeat_sum += repeat_figure;
+      if (repeat_figure * core_period > repeat_bound()) begin
+        repeats_over++;
+      end
+      $display("%s: trial %0d, total %0d at the transmit pins %0.1f cycles after the receive pins, first loss read %0.1f cycles after it, again %0.1f cycles after a repeat",
+               phase, trial, total, figure, loss_after, repeat_figure);
+    end
+    grant_watching = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      net.planes[lane].skew_step = 1.0;
+      net.planes[lane].quiet_source = -1;
+    end
+
+    $display("%s: mean %0.1f cycles to the new total, bound %0.1f, and %0.1f to the repeated one, bound %0.1f, over %0d trials",
+             phase, sum / GRANT_FIELD_TRIALS, new_grant_bound() / core_period, repeat_sum / GRANT_FIELD_TRIALS,
+             repeat_bound() / core_period, GRANT_FIELD_TRIALS);
+    $display("FIGURE new_grant_cycles %0.1f", worst);
+    $display("FIGURE repeated_grant_cycles %0.1f", repeat_worst);
+    if (over > 0) begin
+      fail($sformatf("%s: in %0d of %0d trials the grant field took up to %0.1f cycles from the request total at the receive pins, bound %0.1f",
+                     phase, over, GRANT_FIELD_TRIALS, worst, new_grant_bound() / core_period));
+    end
+    if (repeats_over > 0) begin
+      fail($sformatf("%s: in %0d of %0d trials the grant field took up to %0.1f cycles from a repeated request total at the receive pins, bound %0.1f",
+                     phase, repeats_over, GRANT_FIELD_TRIALS, repeat_worst, repeat_bound() / core_period));
+    end
+    wait_delivered(5000.0, phase);
+    expect_counters(zero, 0, lost_expected, 0, phase);
+  endtask
 endmodule
