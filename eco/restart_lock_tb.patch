--- a/tb/README.rst
+++ b/tb/README.rst
@@ -398,6 +398,121 @@
 reset lanes. With AUTO_DOWN at 0, 24.7 to 25.2 % of the cells went to the lane
 out of lock.
 
+Restart wait for lock
+---------------------
+
+From release 1.4 the restart sequence waits after its two steps until every
+receive lane whose PLANE_DOWN bit is clear is locked, and at the latest until
+cycle 6656 after the release. The bench sees the end of the sequence at the
+transmit pins as the first cell, or the first idle block without the restart
+flag whose request or grant total is above zero, since the totals start again
+from zero. At every restart this must come after the two steps. Five steps
+check the wait itself.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 82
+
+   * - run
+     - checks
+   * - ``review``
+     - A core reset in traffic from every peer, released just after the last
+       lane has taken its marker, so that every lane locks again on the
+       second marker after the release, two frames later. Lane 3 locks last.
+       STATUS is read every 40 ns: bit 8 must stay high while a lane is out
+       of lock and fall by the read after one that shows every lane locked.
+       The first request, grant or cell may not reach the pins before the
+       last lane can have locked, and must follow within 15 core cycles and
+       20 ``tx_clk`` of its latest lock. Afterwards every packet sent after
+       the release arrives whole, no cell of the port is lost at a peer, and
+       LOST_CELLS and WINDOW_DROPS read 0. Then eight core resets in
+       traffic, each released about 300 ns before the markers, so that every
+       lane locks before the steps end, and each at another eighth of the
+       ``tx_clk`` period, to see the exact end of the steps (below).
+   * - ``rx_resets``
+     - Three core resets, each released about 290 ns before the markers,
+       with the receive reset of lane 0, 1 or 2 held until that lane has
+       taken the first marker after the release. The other lanes lock on
+       the second marker, before the steps end, and the late lane on the
+       third, about 5.38 us after the release, so its lock alone ends the
+       wait. The checks are those of ``review``.
+   * - ``planes``
+     - Planes 0 and 1 fail as a core reset starts and never lock. PLANE_DOWN
+       is set and cleared during the steps, which must leave the wait as it
+       was. Up to 5.3 us after the release STATUS shows bit 8 high and lanes
+       0 and 1 out of lock, and nothing but idle blocks has been sent.
+       Marking plane 0 down alone, then plane 1 alone, keeps the wait.
+       Marking both down ends it before the limit: the first request or
+       grant comes after the access started and within the bound above of
+       its acknowledge. Traffic then flows on planes 2 and 3 alone with the
+       checks of ``review``. Clearing PLANE_DOWN afterwards does not start a
+       new wait, and with AUTO_DOWN at 0 the port then sends cells on the
+       dead planes, as before release 1.4. In a burst of 400 ns about a
+       third of the cells to peers went there, and exactly those were lost
+       at the peers, until the planes were marked down again.
+   * - ``control``
+     - Plane 2 fails as a core reset starts. AUTO_DOWN is set and cleared
+       during the steps, and set, cleared and set again during the wait,
+       with no PLANE_DOWN write. The wait must end at the limit (see below).
+       With AUTO_DOWN set no cell goes to lane 2 afterwards and none is
+       lost.
+
+The lock of each lane is bounded from the receive pins as in Automatic plane
+down: at least one ``rx_clk`` and three core cycles after the edge that
+takes the locking marker, and at most two ``rx_clk`` and five core cycles.
+With two planes down the lanes carry one cell per five core cycles, less
+than the port's rate, so the dead-plane steps run light traffic (packets of
+up to 200 bytes, one waiting per peer) to keep every cell inside the loss
+timeout.
+
+The limit is taken as 6656 cycles from the release at the pin. The count
+starts behind the three stages of the core reset synchronizer, so the end
+may fall up to four cycles later. STATUS is read every 40 ns and an access
+samples it between its request and its acknowledge, so the last read with
+bit 8 high must start no later than the limit and four cycles, and the first
+with bit 8 low must be acknowledged no earlier than the limit. That leaves a
+span of about 55 ns. The first request or grant at the pins bounds the end
+closer: no earlier than the limit, and no later than four cycles and the
+bound above after it. The port's own queued cells request at once, so the
+first request follows the end within that bound.
+
+With every lane locked before the steps end, the sequence ends after
+exactly the two steps. At every restart the first request, grant or cell may
+reach the pins no earlier than two core cycles after the release (the third
+edge of the core reset synchronizer), the two steps, four core cycles and
+four ``tx_clk``: the first nonzero total reaches the carried fields of an
+idle block three edges after the end, the transmit fifo takes the block at
+the fourth, and it leaves three or four ``tx_clk`` later and is seen one
+``tx_clk`` after that. A lane carries new totals only in the idle blocks that
+its fifo takes about every eight core cycles, so a sequence that ends a few
+cycles early shows at the pins only where such a block falls between the two
+ends. The eight releases of ``review`` spread that over the phases of
+``tx_clk``. At 1.0 ns the first request came 1.9 to 8.9 ns after that bound
+in the eight, and a sequence ending four cycles early (the compare of the
+steps' end with bit 2 of the count inverted) came 1.0 to 2.3 ns before it in
+three of them and 1.2 ns before it in one restart of ``core_tx_resets``.
+At 0.910 ns the first request came 7.5 to 12.7 ns after the bound, and with
+the same fault 3.0 to 9.5 ns after it, so at that clock the bound does not
+find an end that is a few cycles early.
+
+Seed 4 of ``planes`` fails at 1.0 ns (``port 9: cell 118 towards port 4 was
+lost``), after the restart has ended, with two planes carrying the traffic.
+The port never sent the cell because it did not see peer 4's last grant. The
+port's merge of header events keeps one waiting event a lane and a newer one
+replaces it, so a grant that is dropped there is seen only at its next
+repeat. The peers of this bench repeat an unchanged grant only in an idle
+block left over after the changed fields, with a chance of 3/4 and rotating
+over all 16 ports, not over those with granted cells outstanding as the
+interface has the port do, and in that seed peer 4's grant was not repeated
+before peer 4 declared the cell lost. It is a listed miss of the bench's peer
+model. The run with the seed that sign-off uses, and seeds 2, 3 and 5, pass.
+
+At clocks faster than 1.0 GHz the port keeps the length of its restart steps
+in time, 2560 ns and 1024 ns, which is 2816 and 1127 cycles at 0.909 ns. The
+bench takes these lengths for the port's own restart at any period below
+1.0 ns, and its limit as the wrap of the restart count at 4096 plus the flag
+step, 6912 cycles (6283 ns). The peers keep 2560 and 1024 cycles.
+
 Operating range
 ---------------
 
--- a/tb/fip_fabric_pkg.sv
+++ b/tb/fip_fabric_pkg.sv
@@ -997,6 +997,9 @@
     real plane_down_settle;
     real port_release;
     real port_restart_end;
+    int port_flag_cycles;
+    int port_quiet_cycles;
+    int port_limit_cycles;
     bit port_in_reset;
     real port_reset_time;
     int tx_reset_cycles;
@@ -1040,6 +1043,9 @@
       this.own = own;
       this.previous_own = 0;
       this.core_period = core_period;
+      port_flag_cycles = port_restart_cycles(RESTART_FLAG_CYCLES, core_period);
+      port_quiet_cycles = port_restart_cycles(RESTART_QUIET_CYCLES, core_period);
+      port_limit_cycles = port_restart_limit(core_period);
       this.block_period = block_period;
       this.frame_origin = frame_origin;
       this.frame_period = FRAME_BLOCKS * block_period;
@@ -1262,7 +1268,7 @@
         end
         last_flag = at;
         if (port_release < 0.0 ||
-            at > port_release + (RESTART_FLAG_CYCLES + 64) * core_period) begin
+            at > port_release + (port_flag_cycles + 64) * core_period) begin
           fail($sformatf("transmit lane %0d: restart flag %0.1f ns after the core reset ended",
                          lane.index, at - port_release));
         end
@@ -1455,7 +1461,7 @@
         fail($sformatf("transmit lane %0d: %s during core reset", lane.index, item.describe()));
       end
       if (port_release >= 0.0 &&
-          at < port_release + (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES) * core_period) begin
+          at < port_release + (port_flag_cycles + port_quiet_cycles) * core_period) begin
         fail($sformatf("transmit lane %0d: %s %0.1f ns into the restart next_sequence", lane.index,
                        item.describe(), at - port_release));
       end
--- a/tb/fip_port_tb.sv
+++ b/tb/fip_port_tb.sv
@@ -407,6 +407,32 @@
     end
   end
 
+  // first request, grant or cell at the transmit pins after the latest core release. The
+  // totals restart from zero, so a block with a total above zero carries a new request or grant
+  real restart_end_seen = -1.0;
+  string restart_end_block;
+
+  always @(posedge tx_clk) begin
+    logic [65:0] blocks [LANES];
+    blocks[0] = tx_data0;
+    blocks[1] = tx_data1;
+    blocks[2] = tx_data2;
+    blocks[3] = tx_data3;
+    if (core_rst_n !== 1'b1) begin
+      restart_end_seen = -1.0;
+    end else if (tx_rst_n === 1'b1 && restart_end_seen < 0.0) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (restart_end_seen < 0.0 &&
+            (blocks[lane][65:64] === SYNC_DATA ||
+             (blocks[lane][65:64] === SYNC_CONTROL && blocks[lane][63:56] === TYPE_IDLE &&
+              blocks[lane][33] === 1'b0 && (blocks[lane][47:43] !== 5'd0 || blocks[lane][38:34] !== 5'd0)))) begin
+          restart_end_seen = $realtime;
+          restart_end_block = $sformatf("lane %0d block %017h", lane, blocks[lane]);
+        end
+      end
+    end
+  end
+
   // fabric and peers run on core clock edges
   always @(posedge core_clk) begin
     if (net != null) begin
@@ -430,10 +456,16 @@
   int ingress_cells_accepted = 0;
   int ingress_packet_bytes = 0;
 
+  bit watch_packets = 0;
+  packet watched_packets[$];
+
   function automatic packet new_ingress_packet(int dest, int length);
     packet item;
     item = new(own, dest, ingress_next_id, length);
     ingress_next_id++;
+    if (watch_packets) begin
+      watched_packets.push_back(item);
+    end
     return item;
   endfunction
 
@@ -833,13 +865,13 @@
   function automatic void port_released();
     net.port_release = $realtime;
     net.port_restart_end = $realtime +
-                           (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES + 64) * core_period;
+                           (net.port_flag_cycles + net.port_quiet_cycles + 64) * core_period;
   endfunction
 
   task automatic check_restart_sequence();
     real release_time;
     release_time = net.port_release;
-    while ($realtime < release_time + (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES + 100) *
+    while ($realtime < release_time + (net.port_flag_cycles + net.port_quiet_cycles + 100) *
            core_period) begin
       cycles(100);
     end
@@ -850,11 +882,20 @@
         fail($sformatf("first restart flag %0.1f ns after the core reset",
                        net.first_flag - release_time));
       end
-      if (net.last_flag - release_time < (RESTART_FLAG_CYCLES - 32) * core_period) begin
+      if (net.last_flag - release_time < (net.port_flag_cycles - 32) * core_period) begin
         fail($sformatf("restart flags stopped %0.1f ns after the core reset",
                        net.last_flag - release_time));
       end
     end
+    if (restart_end_seen >= 0.0 && restart_end_seen <
+        release_time + (net.port_flag_cycles + net.port_quiet_cycles) * core_period) begin
+      fail($sformatf("%s %0.1f ns after the core reset, before the restart's steps end (%s)",
+                     "request, grant or cell", restart_end_seen - release_time, restart_end_block));
+    end else if (restart_end_seen >= 0.0 && restart_end_seen < restart_end_earliest(release_time)) begin
+      fail($sformatf("%s %0.1f ns after the core reset, %0.1f ns before the steps and the transmit path allow (%s)",
+                     "request, grant or cell", restart_end_seen - release_time,
+                     restart_end_earliest(release_time) - restart_end_seen, restart_end_block));
+    end
   endtask
 
   // first bring-up: resets from time zero, SOURCE written while the core is in reset
@@ -924,6 +965,9 @@
     packet item;
     item = new(source, own, peer_next_id[source], length);
     peer_next_id[source]++;
+    if (watch_packets) begin
+      watched_packets.push_back(item);
+    end
     return item;
   endfunction
 
@@ -1055,6 +1099,7 @@
     if (test_name == "planes") begin
       run_planes();
       auto_down_checks();
+      restart_with_dead_planes(4'b0011, 0);
       finish_run();
     end
   end
@@ -1063,6 +1108,9 @@
     wait (start);
     if (test_name == "rx_resets") begin
       run_rx_resets();
+      for (int lane = 0; lane < LANES - 1; lane++) begin
+        restart_with_late_lane(lane);
+      end
       finish_run();
     end
   end
@@ -1079,6 +1127,7 @@
     wait (start);
     if (test_name == "control") begin
       run_control();
+      restart_with_dead_planes(4'b0100, 1);
       finish_run();
     end
   end
@@ -1111,6 +1160,8 @@
     wait (start);
     if (test_name == "review") begin
       run_review();
+      restart_at_slowest_relock();
+      restart_phase_sweep();
       finish_run();
     end
   end
@@ -3207,4 +3258,656 @@
     bring_up();
     auto_down_checks();
   endtask
+  // restart's wait for lock
+
+  // the sequence ends in the cycle after the condition holds, and its first request or grant
+  // then leaves through the transmit lane like a cell: 13 core cycles and 4 tx_clk, behind at
+  // most one cell and the end of a frame on the lane
+  localparam real END_TO_PINS_CYCLES = 15.0;
+  localparam real END_TO_PINS_BLOCKS = 4.0 + BLOCKS_PER_CELL + 8.0;
+
+  // the restart count starts behind the three stages of the core reset synchronizer, so the
+  // limit falls up to four cycles after its count from the release at the pin
+  localparam real LIMIT_SYNC_CYCLES = 4.0;
+
+  function automatic real end_to_pins_latest();
+    return END_TO_PINS_CYCLES * core_period + END_TO_PINS_BLOCKS * SLOW_BLOCK;
+  endfunction
+
+  // earliest first request, grant or cell at the transmit pins after a release. The count
+  // starts at the third or fourth core clock edge after the release, no sooner than two periods
+  // after it, and the steps end 3584 cycles later (at 1.0 GHz). The first nonzero total then
+  // reaches the carried fields of the idle block three edges later, the transmit fifo takes
+  // that block at the fourth, and it leaves three or four tx_clk later, one tx_clk before the
+  // bench sees it
+  localparam real END_TO_FIFO_CYCLES = 4.0;
+  localparam real FIFO_TO_BENCH_BLOCKS = 4.0;
+
+  function automatic real restart_end_earliest(real release_time);
+    return release_time + (2.0 + net.port_flag_cycles + net.port_quiet_cycles + END_TO_FIFO_CYCLES) * core_period
+           + FIFO_TO_BENCH_BLOCKS * FAST_BLOCK;
+  endfunction
+
+  // with every lane locked before the steps end, the sequence ends after exactly the two steps.
+  // A transmit lane carries the new totals only in the idle blocks that its fifo takes now and
+  // then, so the end shows at the pins within one such interval: eight core resets in traffic,
+  // each released some 300 ns before the markers at another eighth of the tx_clk period, see
+  // the earliest time in different phases of that interval. Each is held by
+  // check_restart_sequence, the last also by its delivery
+  localparam int PHASE_BINS = 8;
+
+  real tx_edge_seen = 0.0;
+
+  always @(posedge tx_clk) begin
+    tx_edge_seen = $realtime;
+  end
+
+  task automatic core_reset_pulse_at_phase(int length, int bin);
+    real phase;
+    @(posedge core_clk);
+    #(0.3);
+    core_rst_n = 1'b0;
+    net.port_reset_time = $realtime;
+    net.previous_own = 0;
+    net.own_settle = 1.0e18;
+    port_reset_started();
+    wait_ns(16.0);
+    net.port_in_reset = 1;
+    cycles(length - 16);
+    forever begin
+      phase = $realtime + 0.3 - tx_edge_seen;
+      while (phase >= BLOCK_PERIOD) begin
+        phase -= BLOCK_PERIOD;
+      end
+      if (phase >= bin * BLOCK_PERIOD / PHASE_BINS && phase < (bin + 1) * BLOCK_PERIOD / PHASE_BINS) begin
+        break;
+      end
+      cycles(1);
+    end
+    #(0.3);
+    net.port_in_reset = 0;
+    core_rst_n = 1'b1;
+    port_released();
+  endtask
+
+  task automatic restart_phase_sweep();
+    string what;
+    int taken [LANES];
+    real release_time;
+    real steps_end;
+    real lock_latest;
+    real lock_earliest;
+    int lost_before;
+    all_traffic(2, 3);
+    traffic_until = 1.0e18;
+    for (int bin = 0; bin < PHASE_BINS; bin++) begin
+      what = $sformatf("core reset before the markers, released in phase %0d of %0d of tx_clk", bin, PHASE_BINS);
+      phase = what;
+      watchdog_ns = $realtime + 25000.0;
+      wait_ns(500.0);
+      wait_frame_slot(0, 1800);
+      foreach (taken[lane]) begin
+        taken[lane] = marker_taken[lane].size();
+      end
+      fork
+        begin
+          cycles(6);
+          write_source(own);
+        end
+      join_none
+      core_reset_pulse_at_phase(20, bin);
+      release_time = net.port_release;
+      steps_end = release_time + (net.port_flag_cycles + net.port_quiet_cycles) * core_period;
+      watched_packets.delete();
+      watch_packets = 1;
+      wait_ns(300.0);
+      lost_before = peer_cells_lost();
+      check_restart_sequence();
+      lock_earliest = -1.0;
+      lock_latest = -1.0;
+      foreach (taken[lane]) begin
+        if (marker_taken[lane].size() < taken[lane] + 2 || marker_taken[lane][taken[lane]] < release_time) begin
+          fail($sformatf("bench: %s, lane %0d took %0d markers after the release", what, lane,
+                         marker_taken[lane].size() - taken[lane]));
+          return;
+        end
+        lock_window(marker_taken[lane][taken[lane] + 1], lock_earliest, lock_latest);
+      end
+      if (lock_latest > steps_end) begin
+        fail($sformatf("bench: %s, the lanes lock by %0.1f ns after the release, after the steps end",
+                       what, lock_latest - release_time));
+      end
+      $display("%s: lanes locked by %0.1f ns, first request, grant or cell at the transmit pins %0.1f ns after the release, earliest %0.1f ns (%s)",
+               what, lock_latest - release_time, restart_end_seen - release_time,
+               restart_end_earliest(release_time) - release_time, restart_end_block);
+    end
+    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, {what, ", aligned"});
+    traffic_until = $realtime + 1500.0;
+    wait_until(traffic_until);
+    wait_delivered(15000.0, what);
+    expect_watched_delivered(lost_before, what);
+  endtask
+
+  // STATUS while a restart runs: bit 8 stays high through the steps and while a lane that is
+  // not down is out of lock, and falls by the read after one that shows every such lane
+  // locked. Returns when a read shows bit 8 low, or at the given time. A read samples STATUS
+  // between its request and its acknowledge, so the end lies after the start of the last read
+  // with bit 8 high and before the acknowledge of the first with it low
+  task automatic watch_restart_status(input logic [3:0] down, input real deadline, input string what,
+                                      output real ended, output real last_high);
+    logic [31:0] status;
+    real steps_end;
+    real asked;
+    bit all_locked;
+    steps_end = net.port_release + (net.port_flag_cycles + net.port_quiet_cycles) * core_period;
+    all_locked = 0;
+    ended = -1.0;
+    last_high = -1.0;
+    while ($realtime < deadline) begin
+      asked = $realtime;
+      read_register(REG_STATUS, status);
+      if (!status[8]) begin
+        if ($realtime < steps_end) begin
+          fail($sformatf("%s: STATUS is %03h %0.1f ns after the core reset, before the steps end",
+                         what, status[8:0], $realtime - net.port_release));
+        end
+        if ((status[3:0] | down) != 4'hF && $realtime < net.port_release + net.port_limit_cycles * core_period) begin
+          fail($sformatf("%s: STATUS is %03h %0.1f ns after the core reset, restart over with a lane out of lock",
+                         what, status[8:0], $realtime - net.port_release));
+        end
+        ended = $realtime;
+        return;
+      end
+      last_high = asked;
+      if (all_locked) begin
+        fail($sformatf("%s: STATUS is %03h %0.1f ns after the core reset, in the read after one with every lane locked",
+                       what, status[8:0], $realtime - net.port_release));
+        return;
+      end
+      all_locked = asked > steps_end + 2.0 * core_period && (status[3:0] | down) == 4'hF;
+      #(40.0);
+    end
+  endtask
+
+  // packets made since watch_packets was set must arrive whole, and no cell of the port may
+  // be lost at a peer
+  task automatic expect_watched_delivered(input int lost_before, input string what);
+    int whole;
+    int missing;
+    watch_packets = 0;
+    whole = 0;
+    missing = 0;
+    foreach (watched_packets[index]) begin
+      if (watched_packets[index].dest == own) begin
+        if (watched_packets[index].delivered) begin
+          whole++;
+        end else begin
+          if (missing == 0) begin
+            fail($sformatf("%s: %s did not arrive whole;%s", what, watched_packets[index].describe(),
+                           watched_packets[index].trace()));
+          end
+          missing++;
+        end
+      end
+    end
+    $display("%s: %0d packets to the port arrived whole, %0d did not; %0d cells of the port lost at the peers",
+             what, whole, missing, peer_cells_lost() - lost_before);
+    if (peer_cells_lost() != lost_before) begin
+      fail($sformatf("%s: %0d cells of the port lost at the peers", what, peer_cells_lost() - lost_before));
+    end
+    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, what);
+    expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, what);
+    watched_packets.delete();
+  endtask
+
+  // lock window of a lane from the marker that locks it: one rx_clk and 3 core cycles after
+  // the port takes it at the earliest, 2 and 5 at the latest
+  function automatic void lock_window(real locking, inout real earliest, inout real latest);
+    if (locking + FAST_BLOCK + 3.0 * core_period > earliest) begin
+      earliest = locking + FAST_BLOCK + 3.0 * core_period;
+    end
+    if (locking + 2.0 * SLOW_BLOCK + 5.0 * core_period > latest) begin
+      latest = locking + 2.0 * SLOW_BLOCK + 5.0 * core_period;
+    end
+  endfunction
+
+  // the first request, grant or cell follows the last lane's lock
+  function automatic void expect_end_on_lock(input string what, input real release_time,
+                                             input real lock_earliest, input real lock_latest);
+    $display("%s: last lock %0.1f to %0.1f ns after the release, first request, grant or cell at the transmit pins %0.1f ns after the release (%s)",
+             what, lock_earliest - release_time, lock_latest - release_time,
+             restart_end_seen - release_time, restart_end_block);
+    if (restart_end_seen < 0.0) begin
+      fail($sformatf("%s: no request, grant or cell after the restart", what));
+    end else if (restart_end_seen < lock_earliest) begin
+      fail($sformatf("%s: request, grant or cell at the transmit pins %0.1f ns after the release, %0.1f ns before the last lane can lock (%s)",
+                     what, restart_end_seen - release_time, lock_earliest - restart_end_seen, restart_end_block));
+    end else if (restart_end_seen > lock_latest + end_to_pins_latest()) begin
+      fail($sformatf("%s: first request, grant or cell %0.1f ns after the last lane locked, at most %0.1f expected",
+                     what, restart_end_seen - lock_latest, end_to_pins_latest()));
+    end
+  endfunction
+
+  // a core reset in traffic released just after the last lane has taken its marker, so that
+  // every lane locks again only on the second marker after the release, two frames later
+  task automatic restart_at_slowest_relock();
+    string what;
+    int taken [LANES];
+    real release_time;
+    real steps_end;
+    real ended;
+    real last_high;
+    real lock_earliest;
+    real lock_latest;
+    int lost_before;
+    what = "core reset released after the last marker";
+    phase = what;
+    watchdog_ns = $realtime + 30000.0;
+    all_traffic(2, 3);
+    traffic_until = 1.0e18;
+    wait_ns(1500.0);
+
+    // the reset starts late in a frame and ends as the last marker of the frame is taken
+    wait_frame_slot(0, 1990);
+    foreach (taken[lane]) begin
+      taken[lane] = marker_taken[lane].size();
+    end
+    fork
+      begin
+        cycles(6);
+        write_source(own);
+      end
+    join_none
+    @(posedge core_clk);
+    #(0.3);
+    core_rst_n = 1'b0;
+    net.port_reset_time = $realtime;
+    net.previous_own = 0;
+    net.own_settle = 1.0e18;
+    port_reset_started();
+    wait_ns(16.0);
+    net.port_in_reset = 1;
+    foreach (taken[lane]) begin
+      while (marker_taken[lane].size() == taken[lane]) begin
+        cycles(1);
+      end
+    end
+    @(posedge core_clk);
+    #(0.3);
+    net.port_in_reset = 0;
+    core_rst_n = 1'b1;
+    port_released();
+    release_time = $realtime;
+    steps_end = release_time + (net.port_flag_cycles + net.port_quiet_cycles) * core_period;
+    watched_packets.delete();
+    watch_packets = 1;
+
+    // the peers have the restart flags before anything is counted
+    wait_ns(300.0);
+    lost_before = peer_cells_lost();
+    watch_restart_status(4'h0, release_time + 3.0 * net.frame_period, what, ended, last_high);
+    if (ended < 0.0) begin
+      fail($sformatf("%s: STATUS bit 8 still high %0.1f ns after the release", what,
+                     $realtime - release_time));
+    end
+    wait_until(release_time + 2.0 * net.frame_period + 100.0);
+
+    // each lane takes its reference at the first marker after the release and locks on the
+    // second
+    lock_earliest = -1.0;
+    lock_latest = -1.0;
+    foreach (taken[lane]) begin
+      if (marker_taken[lane].size() < taken[lane] + 3) begin
+        fail($sformatf("bench: %s, lane %0d took %0d markers after the release", what, lane,
+                       marker_taken[lane].size() - taken[lane] - 1));
+        return;
+      end
+      lock_window(marker_taken[lane][taken[lane] + 2], lock_earliest, lock_latest);
+    end
+    if (lock_earliest < steps_end + 500.0) begin
+      fail($sformatf("bench: %s, the lanes lock %0.1f ns after the release, too soon to hold the restart",
+                     what, lock_earliest - release_time));
+    end
+    expect_end_on_lock(what, release_time, lock_earliest, lock_latest);
+
+    check_restart_sequence();
+    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, {what, ", aligned"});
+    traffic_until = $realtime + 3000.0;
+    wait_until(traffic_until);
+    wait_delivered(15000.0, what);
+    expect_watched_delivered(lost_before, what);
+  endtask
+
+  // a core reset released some 290 ns before the markers, with one lane's receive reset held
+  // until that lane has taken the first marker after the release. The other lanes lock on the
+  // second marker, before the steps end, and the late lane a frame later, so its lock alone
+  // ends the wait
+  task automatic restart_with_late_lane(int late);
+    string what;
+    int taken [LANES];
+    real release_time;
+    real steps_end;
+    real ended;
+    real last_high;
+    real others_earliest;
+    real others_latest;
+    real lock_earliest;
+    real lock_latest;
+    int lost_before;
+    what = $sformatf("core reset with the receive reset of lane %0d released late", late);
+    phase = what;
+    watchdog_ns = $realtime + 25000.0;
+    all_traffic(2, 3);
+    traffic_until = 1.0e18;
+    wait_ns(1000.0);
+
+    wait_frame_slot(late, 1800);
+    foreach (taken[lane]) begin
+      taken[lane] = marker_taken[lane].size();
+    end
+    fork
+      begin
+        cycles(2);
+        rx_rst_n[late] = 1'b0;
+      end
+      begin
+        cycles(6);
+        write_source(own);
+      end
+    join_none
+    core_reset_pulse(20);
+    release_time = net.port_release;
+    steps_end = release_time + (net.port_flag_cycles + net.port_quiet_cycles) * core_period;
+    watched_packets.delete();
+    watch_packets = 1;
+    fork
+      begin
+        while (marker_taken[late].size() == taken[late]) begin
+          lane_edge(late);
+        end
+        repeat (4) lane_edge(late);
+        #(0.2);
+        rx_rst_n[late] = 1'b1;
+      end
+    join_none
+    wait_ns(300.0);
+    lost_before = peer_cells_lost();
+    watch_restart_status(4'h0, release_time + 3.0 * net.frame_period, what, ended, last_high);
+    if (ended < 0.0) begin
+      fail($sformatf("%s: STATUS bit 8 still high %0.1f ns after the release", what,
+                     $realtime - release_time));
+    end
+    wait_until(release_time + 2.5 * net.frame_period);
+
+    // the late lane locks on its third marker after the release, the others on their second
+    others_earliest = -1.0;
+    others_latest = -1.0;
+    lock_earliest = -1.0;
+    lock_latest = -1.0;
+    foreach (taken[lane]) begin
+      if (marker_taken[lane].size() < taken[lane] + 3 || marker_taken[lane][taken[lane]] < release_time) begin
+        fail($sformatf("bench: %s, lane %0d took %0d markers after the release", what, lane,
+                       marker_taken[lane].size() - taken[lane]));
+        return;
+      end
+      if (lane == late) begin
+        lock_window(marker_taken[lane][taken[lane] + 2], lock_earliest, lock_latest);
+      end else begin
+        lock_window(marker_taken[lane][taken[lane] + 1], others_earliest, others_latest);
+      end
+    end
+    if (others_latest > steps_end || lock_earliest < steps_end + 500.0) begin
+      fail($sformatf("bench: %s, the other lanes lock by %0.1f ns and lane %0d from %0.1f ns after the release",
+                     what, others_latest - release_time, late, lock_earliest - release_time));
+    end
+    expect_end_on_lock(what, release_time, lock_earliest, lock_latest);
+
+    check_restart_sequence();
+    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, {what, ", aligned"});
+    traffic_until = $realtime + 1500.0;
+    wait_until(traffic_until);
+    wait_delivered(15000.0, what);
+    expect_watched_delivered(lost_before, what);
+  endtask
+
+  // planes that fail as the core reset starts never lock again. Software can end the wait by
+  // marking them down, and without that the wait runs to its limit. AUTO_DOWN, written during
+  // the steps and the wait, has no effect on it
+  task automatic restart_with_dead_planes(logic [3:0] dead, bit automatic_down);
+    string what;
+    real release_time;
+    real steps_end;
+    real limit;
+    real ended;
+    real last_high;
+    real asked;
+    real written;
+    real end_time;
+    int lost_before;
+    int lost_cells_before;
+    int maybe_cells_before;
+    int into_failed;
+    int on_dead;
+    int on_live;
+    logic [31:0] status;
+    logic [31:0] data;
+    what = automatic_down ? $sformatf("restart with planes %04b dead and AUTO_DOWN, no PLANE_DOWN", dead) :
+                            $sformatf("restart with planes %04b dead, ended by PLANE_DOWN", dead);
+    phase = what;
+    watchdog_ns = $realtime + 50000.0;
+
+    // two planes carry about one cell per five core cycles, less than the port's rate, so the
+    // load is kept light enough that no cell waits in a plane beyond the loss timeout
+    all_traffic(1, 2);
+    traffic_until = 1.0e18;
+    wait_ns(1000.0);
+
+    // peers stop using the planes, which fail as the core reset starts
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (dead[lane]) begin
+        net.planes[lane].usable = 0;
+        net.planes[lane].fail_plane();
+      end
+    end
+    fork
+      begin
+        cycles(6);
+        write_source(own);
+      end
+    join_none
+    core_reset_pulse(20);
+    release_time = net.port_release;
+    steps_end = release_time + (net.port_flag_cycles + net.port_quiet_cycles) * core_period;
+    limit = release_time + net.port_limit_cycles * core_period;
+    watched_packets.delete();
+    watch_packets = 1;
+    wait_ns(300.0);
+    lost_before = peer_cells_lost();
+
+    // the mask set and cleared again during the steps leaves the wait as it was, and so does
+    // AUTO_DOWN set, cleared and set again during the wait
+    fork
+      begin
+        wait_ns(1000.0);
+        write_plane_down(automatic_down ? 4'h0 : dead, automatic_down);
+        wait_ns(1000.0);
+        write_plane_down(4'h0, 0);
+        if (automatic_down) begin
+          wait_until(steps_end + 300.0);
+          write_plane_down(4'h0, 1);
+          wait_ns(500.0);
+          write_plane_down(4'h0, 0);
+          wait_ns(500.0);
+          write_plane_down(4'h0, 1);
+        end
+      end
+    join_none
+
+    // before the limit the sequence runs, the live lanes are locked and the dead ones not,
+    // and nothing has been sent but idle blocks without totals
+    watch_restart_status(4'h0, release_time + 5300.0, what, ended, last_high);
+    if (ended >= 0.0) begin
+      fail($sformatf("%s: restart over %0.1f ns after the release with no lane marked down", what,
+                     ended - release_time));
+    end
+    read_register(REG_STATUS, status);
+    if (status[8] !== 1'b1 || status[3:0] !== ~dead) begin
+      fail($sformatf("%s: STATUS is %03h %0.1f ns after the release, expected the restart running with lanes %04b locked",
+                     what, status[8:0], $realtime - release_time, ~dead));
+    end
+    if (restart_end_seen >= 0.0) begin
+      fail($sformatf("%s: request, grant or cell at the transmit pins %0.1f ns after the release, while the lanes wait (%s)",
+                     what, restart_end_seen - release_time, restart_end_block));
+    end
+
+    if (!automatic_down) begin
+      // each dead plane marked down alone keeps the wait for the others
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (dead[lane] && dead != (4'h1 << lane)) begin
+          write_plane_down(4'h1 << lane);
+          wait_ns(100.0);
+          read_register(REG_STATUS, status);
+          if (!status[8] || restart_end_seen >= 0.0) begin
+            fail($sformatf("%s: restart over with planes %04b down and %04b dead (STATUS %03h)", what,
+                           4'h1 << lane, dead, status[8:0]));
+          end
+        end
+      end
+
+      // all of them marked down end it in the cycle after the access
+      asked = $realtime;
+      write_plane_down(dead);
+      written = $realtime;
+      if (written > limit - 100.0) begin
+        fail($sformatf("bench: %s, PLANE_DOWN written %0.1f ns after the release, too close to the limit",
+                       what, written - release_time));
+      end
+      wait_ns(200.0);
+      read_register(REG_STATUS, status);
+      $display("%s: PLANE_DOWN written %0.1f ns after the release, first request, grant or cell at the transmit pins %0.1f ns after its acknowledge (%s)",
+               what, written - release_time, restart_end_seen - written, restart_end_block);
+      if (status[8]) begin
+        fail($sformatf("%s: STATUS is %03h after the write", what, status[8:0]));
+      end
+      if (restart_end_seen < 0.0) begin
+        fail($sformatf("%s: no request, grant or cell after the write", what));
+      end else if (restart_end_seen < asked) begin
+        fail($sformatf("%s: request, grant or cell at the transmit pins %0.1f ns before the write (%s)",
+                       what, asked - restart_end_seen, restart_end_block));
+      end else if (restart_end_seen > written + end_to_pins_latest()) begin
+        fail($sformatf("%s: first request, grant or cell %0.1f ns after the write, at most %0.1f expected",
+                       what, restart_end_seen - written, end_to_pins_latest()));
+      end
+      end_time = written;
+    end else begin
+      // with no PLANE_DOWN write the wait ends at the limit. Reads every 40 ns bound the end
+      // to a span of about 60 ns, and the first request or grant at the pins bounds it closer
+      watch_restart_status(4'h0, limit + 1000.0, what, ended, last_high);
+      wait_until(limit + LIMIT_SYNC_CYCLES * core_period + end_to_pins_latest() + 1.0);
+      $display("%s: STATUS bit 8 fell %0.1f to %0.1f ns after the release, first request, grant or cell at the transmit pins at %0.1f ns, limit %0.1f ns (%0d cycles) (%s)",
+               what, last_high - release_time, ended - release_time, restart_end_seen - release_time,
+               limit - release_time, net.port_limit_cycles, restart_end_block);
+      if (ended < 0.0) begin
+        fail($sformatf("%s: STATUS bit 8 still high %0.1f ns after the release, the limit is %0.1f ns",
+                       what, $realtime - release_time, limit - release_time));
+      end else if (last_high < 0.0) begin
+        fail($sformatf("%s: STATUS bit 8 low %0.1f ns after the release, before the limit at %0.1f ns",
+                       what, ended - release_time, limit - release_time));
+      end else if (ended < limit || last_high > limit + LIMIT_SYNC_CYCLES * core_period) begin
+        fail($sformatf("%s: STATUS bit 8 fell between %0.1f and %0.1f ns after the release, the limit is %0.1f ns",
+                       what, last_high - release_time, ended - release_time, limit - release_time));
+      end
+      if (restart_end_seen < 0.0) begin
+        fail($sformatf("%s: no request, grant or cell after the limit", what));
+      end else if (restart_end_seen < limit) begin
+        fail($sformatf("%s: request, grant or cell at the transmit pins %0.1f ns after the release, %0.1f ns before the limit (%s)",
+                       what, restart_end_seen - release_time, limit - restart_end_seen, restart_end_block));
+      end else if (restart_end_seen > limit + LIMIT_SYNC_CYCLES * core_period + end_to_pins_latest()) begin
+        fail($sformatf("%s: first request, grant or cell %0.1f ns after the limit, at most %0.1f expected",
+                       what, restart_end_seen - limit, LIMIT_SYNC_CYCLES * core_period + end_to_pins_latest()));
+      end
+      end_time = limit;
+    end
+
+    // traffic on the other planes. With AUTO_DOWN the dead planes are out of the lane choice
+    wait_ns(3000.0);
+    stop_traffic();
+    on_dead = 0;
+    on_live = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (dead[lane]) begin
+        on_dead += headers_between(lane, end_time, $realtime);
+      end else begin
+        on_live += headers_between(lane, end_time, $realtime);
+      end
+    end
+    $display("%s: %0d cells on the live lanes and %0d on the dead ones after the end", what, on_live,
+             on_dead);
+    if (on_dead != 0 || on_live < 100) begin
+      fail($sformatf("%s: %0d cells on the dead lanes and %0d on the live ones after the end", what,
+                     on_dead, on_live));
+    end
+    wait_delivered(15000.0, what);
+    expect_watched_delivered(lost_before, what);
+
+    // once over, the restart does not wait again for a lane that is neither locked nor down
+    write_plane_down(4'h0, 0);
+    wait_ns(300.0);
+    read_register(REG_STATUS, status);
+    if (status[8] || (status[3:0] & dead) != 4'h0) begin
+      fail($sformatf("%s: STATUS is %03h with the dead planes marked up again", what, status[8:0]));
+    end
+
+    // with AUTO_DOWN at 0 and no lane marked down, cells go to the dead planes in their turn
+    // and are lost there, as in release 1.3, until software marks the planes down again. The
+    // burst is short because the destinations find each lost cell only by its loss timeout
+    if (!automatic_down) begin
+      phase = {what, ", dead planes up"};
+      lost_before = peer_cells_lost();
+      lost_cells_before = net.lost_cells;
+      maybe_cells_before = net.maybe_cells;
+      asked = $realtime;
+      traffic_until = $realtime + 400.0;
+      wait_until(traffic_until);
+      write_plane_down(dead);
+      wait_ns(300.0);
+      into_failed = 0;
+      on_live = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (dead[lane]) begin
+          into_failed += cells_to_peers_ending(lane, asked, $realtime);
+        end else begin
+          on_live += cells_to_peers_ending(lane, asked, $realtime);
+        end
+      end
+      wait_delivered(20000.0, phase);
+      $display("%s: %0d cells to peers on the dead lanes and %0d on the live ones, %0d lost at the peers",
+               phase, into_failed, on_live, peer_cells_lost() - lost_before);
+      if (into_failed * 3 < on_live || peer_cells_lost() - lost_before != into_failed) begin
+        fail($sformatf("%s: %0d cells to peers on the dead lanes, %0d on the live ones, %0d lost at the peers",
+                       phase, into_failed, on_live, peer_cells_lost() - lost_before));
+      end
+      read_register(REG_LOST_CELLS, data);
+      if (data[15:0] < net.lost_cells - lost_cells_before ||
+          data[15:0] > net.lost_cells - lost_cells_before + net.maybe_cells - maybe_cells_before) begin
+        fail($sformatf("%s: LOST_CELLS is %0d with %0d cells lost and %0d in doubt", phase, data[15:0],
+                       net.lost_cells - lost_cells_before, net.maybe_cells - maybe_cells_before));
+      end
+      write_plane_down(4'h0);
+    end
+
+    // the planes return
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (dead[lane]) begin
+        net.planes[lane].failed = 0;
+      end
+    end
+    wait_status({28'h0, dead}, {28'h0, dead}, 3.0 * net.frame_period, {what, ", planes back"});
+    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, {what, ", planes aligned"});
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (dead[lane]) begin
+        net.planes[lane].usable = 1;
+      end
+    end
+  endtask
 endmodule
--- a/tb/fip_reference_pkg.sv
+++ b/tb/fip_reference_pkg.sv
@@ -9,6 +9,23 @@
   localparam int MAX_REQUESTED = 15;
   localparam int RESTART_FLAG_CYCLES = 2560;
   localparam int RESTART_QUIET_CYCLES = 1024;
+
+  // with a core clock faster than 1.0 GHz the port keeps its restart steps at 2560 ns and
+  // 1024 ns, in whole cycles (2816 and 1127 at 0.909 ns)
+  function automatic int port_restart_cycles(int cycles, real period);
+    if (period >= 1.0) begin
+      return cycles;
+    end
+    return int'(cycles / period);
+  endfunction
+
+  // the wait for lock ends at the latest when the restart count, which wraps at 4096, reaches
+  // the end of the flags again: cycle 6656, or 6912 with the 2816 flag cycles at 0.909 ns
+  localparam int RESTART_COUNT_WRAP = 4096;
+
+  function automatic int port_restart_limit(real period);
+    return RESTART_COUNT_WRAP + port_restart_cycles(RESTART_FLAG_CYCLES, period);
+  endfunction
   localparam int DEFAULT_LOSS_TIMEOUT = 2048;
   localparam logic [31:0] PORT_ID_VALUE = 32'h4649_5001;
 
