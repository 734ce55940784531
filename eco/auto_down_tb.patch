--- a/tb/README.rst
+++ b/tb/README.rst
@@ -124,7 +124,8 @@
    * - copies in one slot
      - Copies of a directed cell end in the same slot on two or four lanes.
    * - corrupt a marker
-     - One bit of the marker pattern, on one lane, once.
+     - One bit of the marker pattern, on one lane, for one marker or for two
+       in a row.
    * - drop request or grant copies
      - The first copies of each new total for one peer are lost.
    * - delay totals or restart flags
@@ -235,7 +236,8 @@
      - A corrupted marker (ALIGN_LOSSES exactly 1, no loss). Planes 0, 2 and 3
        marked down and up again at slots 6, 1024 and 2040, with cells sent on
        the down plane that must not be used. Plane 1 failing, losing lock,
-       marked down, restored and marked up.
+       marked down, restored and marked up. Then the AUTO_DOWN checks (see
+       Automatic plane down).
      -
    * - ``rx_resets``
      - Each receive lane reset alone in mid-traffic, lanes 0 and 2 released
@@ -310,6 +312,92 @@
 packet must leave exactly once, and WINDOW_DROPS must count exactly the 14
 copies after the first.
 
+Automatic plane down
+--------------------
+
+The ``planes`` run ends with the checks of AUTO_DOWN, bit 6 of PLANE_DOWN.
+``+test=auto_down`` runs them alone after a bring-up, and also reads
+PLANE_DOWN in the first access after the first reset. Traffic flows in both
+directions throughout the first three steps.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - step
+     - checks
+   * - lane 3 out of lock, AUTO_DOWN at 0
+     - Two markers in a row are corrupted, and plane 3 fails 150 ns before the
+       lock is due to fall, so that the port's cells still flow at full rate
+       when it does. About a quarter of the cells still go to lane 3 after the
+       bound below. The plane returns and lane 3 locks again.
+   * - lane 1 out of lock, AUTO_DOWN at 1
+     - The same on lane 1, with plane 1 also marked down for 300 ns while it is
+       out of lock. Lane 1 must carry cells in the 200 ns before it loses lock,
+       at most three after the lock edge and none after the bound. STATUS
+       shows the lane neither locked nor aligned. After the lock returns, no
+       cell may come before the earliest time below and one must come within
+       500 ns.
+   * - lanes 0 and 2 reset together, AUTO_DOWN at 1
+     - The same bounds from the reset to the lock. PLANE_DOWN reads 0x40 in an
+       access that meets the end of the resets.
+   * - losses
+     - The peers lose exactly the cells that the port sent into the failed
+       planes, WINDOW_DROPS stays zero and LOST_CELLS counts the cells lost
+       on the way to the port.
+   * - transmit reset
+     - PLANE_DOWN reads 0x40 during the reset, and a write of 0 that meets
+       its end takes effect.
+   * - register
+     - Writes of 0xFFFFFFF0, 0xFFFFFF80, 0x30, 0x4A, 0x05 and 0x40 read
+       back as 0x40, 0x00, 0x00, 0x4A, 0x05 and 0x40, and SOURCE and
+       LOSS_TIMEOUT keep their values.
+   * - core reset
+     - The first access after the reset reads 0, and AUTO_DOWN can be set
+       again at once.
+
+The core edge E at which a lane loses lock cannot be seen at the pins, so
+the bench bounds it from the receive pins. It counts the valid blocks that the
+port takes on each receive lane and notes the ``rx_clk`` edge that takes block
+4097 after the last marker, where the second marker in a row is missing. It
+sees a transmit block one ``tx_clk`` after the port sends it. Every lane clock
+is taken at 1.0001 times the nominal block period for the latest time and
+0.9999 times for the earliest.
+
+.. list-table:: Latest cell header on a lane after it loses lock
+   :header-rows: 1
+   :widths: 50 50
+
+   * - step
+     - time
+   * - edge that takes block 4097 to edge E
+     - 2 ``rx_clk`` and 5 core cycles (input register and elastic write,
+       synchronizer, read, lock register)
+   * - ``rx_rst<n>_n`` falling to edge E
+     - 4 core cycles (three-stage reset synchronizer, lock register)
+   * - E to the last dequeue for the lane
+     - 1 core cycle
+   * - dequeue to the header on an idle lane's pins
+     - 13 core cycles and 4 ``tx_clk``. The eleven cycles of the transmit
+       lane start with the cycle of ``lane_cell_valid``, the third after the
+       dequeue.
+   * - blocks ahead of it
+     - 26 (two cells, two idle blocks, the end of a frame)
+   * - total
+     - 60.0 ns after block 4097, 56.5 ns after a lane reset
+
+After a lane locks again, cells may return from the cycle after its lock
+rises, at least one ``rx_clk`` and three core cycles after the edge that takes
+the locking marker. With 13 core cycles and three ``tx_clk`` from the dequeue
+to the pins, no header may be seen sooner than 23.2 ns after that edge.
+
+With seeds 1 to 12 of ``planes`` and 1 to 4 of ``auto_down``, the last cell
+was seen at most 27.7 ns after block 4097 and 31.0 ns after a lane reset, with
+up to two cells after the latest lock edge. The first cell after the lock was
+seen 25.3 to 94.5 ns after the locking marker, and 25.0 to 30.5 ns on the
+reset lanes. With AUTO_DOWN at 0, 24.7 to 25.2 % of the cells went to the lane
+out of lock.
+
 Operating range
 ---------------
 
@@ -520,6 +608,10 @@
   port's present delays through the control port and from the lane pins to the
   merge. They cover the two cycles in which the merge still holds the cell. A
   change to either delay can move those cycles outside the sweep.
+- The AUTO_DOWN bounds follow the latencies stated for the receive lane, the
+  cell buffer and the transmit lane. The latest bound lies 25 to 32 ns above
+  the last cells measured, so a mask that acted a few cycles late would still
+  pass.
 - The scheduler loads each destination's state through a clock gate whose
   enable (``touched``) is set by any event of that destination. Every register
   behind the gate takes its own value again when none of those events occurs,
--- a/tb/fip_port_tb.sv
+++ b/tb/fip_port_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [7:0] REG_PORT_ID = 8'h00;
   localparam logic [7:0] REG_SOURCE = 8'h01;
   localparam logic [7:0] REG_PLANE_DOWN = 8'h02;
+  localparam logic [31:0] AUTO_DOWN = 32'h40;
   localparam logic [7:0] REG_LOSS_TIMEOUT = 8'h03;
   localparam logic [7:0] REG_STATUS = 8'h04;
   localparam logic [7:0] REG_LANE_ERRORS = 8'h08;
@@ -228,6 +229,10 @@
         own = 4;
         lanes_at(-40.0, 70.0, 20.0, -95.0, 60.0, 5.0);
       end
+      "auto_down": begin
+        own = 10;
+        lanes_at(-60.0, 40.0, 75.0, -25.0, 45.0, 10.0);
+      end
       default: begin
         fail($sformatf("unknown run %s", test_name));
       end
@@ -346,6 +351,62 @@
   always @(posedge rx_clk2) if (net != null) drive_lane(2);
   always @(posedge rx_clk3) if (net != null) drive_lane(3);
 
+  // receive blocks as the port takes them
+  real marker_taken [LANES][$];
+  int blocks_after_marker [LANES] = '{default: 0};
+  real second_miss_taken [LANES] = '{default: -1.0};
+
+  function automatic void watch_receive_lane(int lane);
+    if (rx_valid[lane] !== 1'b1) begin
+      return;
+    end
+    if (rx_data[lane] === marker_block()) begin
+      marker_taken[lane].push_back($realtime);
+      blocks_after_marker[lane] = 0;
+    end else begin
+      blocks_after_marker[lane]++;
+      if (blocks_after_marker[lane] == 2 * FRAME_BLOCKS + 1) begin
+        second_miss_taken[lane] = $realtime;
+      end
+    end
+  endfunction
+
+  always @(posedge rx_clk0) watch_receive_lane(0);
+  always @(posedge rx_clk1) watch_receive_lane(1);
+  always @(posedge rx_clk2) watch_receive_lane(2);
+  always @(posedge rx_clk3) watch_receive_lane(3);
+
+  // cells on the transmit lanes
+  real header_seen [LANES][$];
+  real last_block_seen [LANES][$];
+  int last_block_dest [LANES][$];
+  int cell_blocks_seen [LANES] = '{default: 0};
+  int cell_dest_seen [LANES];
+
+  always @(posedge tx_clk) begin
+    logic [65:0] blocks [LANES];
+    blocks[0] = tx_data0;
+    blocks[1] = tx_data1;
+    blocks[2] = tx_data2;
+    blocks[3] = tx_data3;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (tx_rst_n !== 1'b1 || blocks[lane][65:64] !== SYNC_DATA) begin
+        cell_blocks_seen[lane] = 0;
+      end else begin
+        if (cell_blocks_seen[lane] == 0) begin
+          header_seen[lane].push_back($realtime);
+          cell_dest_seen[lane] = blocks[lane][63:60];
+        end
+        cell_blocks_seen[lane]++;
+        if (cell_blocks_seen[lane] == BLOCKS_PER_CELL) begin
+          last_block_seen[lane].push_back($realtime);
+          last_block_dest[lane].push_back(cell_dest_seen[lane]);
+          cell_blocks_seen[lane] = 0;
+        end
+      end
+    end
+  end
+
   // fabric and peers run on core clock edges
   always @(posedge core_clk) begin
     if (net != null) begin
@@ -633,7 +694,7 @@
 
   int plane_window [LANES] = '{-1, -1, -1, -1};
 
-  task automatic write_plane_down(logic [3:0] mask);
+  task automatic write_plane_down(logic [3:0] mask, bit automatic_down = 0);
     real requested;
     requested = $realtime;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -644,7 +705,7 @@
     end
     net.plane_down = mask;
     net.plane_down_settle = 1.0e18;
-    write_register(REG_PLANE_DOWN, mask);
+    write_register(REG_PLANE_DOWN, {25'h0, automatic_down, 2'b00, mask});
     net.plane_down_settle = $realtime + 150.0;
     // a cell that starts on the lane once the access is over meets the new setting
     for (int lane = 0; lane < LANES; lane++) begin
@@ -993,6 +1054,7 @@
     wait (start);
     if (test_name == "planes") begin
       run_planes();
+      auto_down_checks();
       finish_run();
     end
   end
@@ -1055,6 +1117,14 @@
 
   initial begin
     wait (start);
+    if (test_name == "auto_down") begin
+      run_auto_down();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (start);
     if (failures > 0) begin
       finish_run();
     end
@@ -2714,4 +2784,427 @@
     expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "after our own restart");
     expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, "after our own restart");
   endtask
+
+  // automatic plane down
+
+  // every lane clock of this run stays within 100 ppm of nominal
+  localparam real SLOW_BLOCK = BLOCK_PERIOD * 1.0001;
+  localparam real FAST_BLOCK = BLOCK_PERIOD * 0.9999;
+
+  // latest core edge at which a lock falls, from the rx_clk edge that takes the block ending
+  // it: input register and elastic write, synchronizer, read and the lock register
+  function automatic real lock_fall_latest(real taken);
+    return taken + 2.0 * SLOW_BLOCK + 5.0 * core_period;
+  endfunction
+
+  // an idle lane sends a header 13 core cycles and three or four tx_clk after its dequeue,
+  // since the lane's eleven cycles start with the cycle of lane_cell_valid, the third after
+  // the dequeue. The bench sees a block one tx_clk after it leaves
+
+  // latest header seen after the lock falls at edge E. The last cell is dequeued at E + 1 and
+  // may wait behind two cells, two idle blocks and the end of a frame
+  function automatic real last_header_latest(real lock_fall);
+    return lock_fall + 14.0 * core_period + (4 + 2 * BLOCKS_PER_CELL + 2 + 8 + 1) * SLOW_BLOCK;
+  endfunction
+
+  // earliest header seen after the marker that locks a lane again. The lock rises one rx_clk
+  // and three core cycles after the marker is taken, and cells are dequeued from the next cycle
+  function automatic real first_header_earliest(real marker);
+    return marker + 17.0 * core_period + 5.0 * FAST_BLOCK;
+  endfunction
+
+  function automatic int headers_between(int lane, real from, real to);
+    int count;
+    count = 0;
+    for (int index = 0; index < header_seen[lane].size(); index++) begin
+      if (header_seen[lane][index] > from && header_seen[lane][index] <= to) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic real first_header_after(int lane, real from);
+    for (int index = 0; index < header_seen[lane].size(); index++) begin
+      if (header_seen[lane][index] > from) begin
+        return header_seen[lane][index];
+      end
+    end
+    return -1.0;
+  endfunction
+
+  function automatic real last_header_before(int lane, real to);
+    real found;
+    found = -1.0;
+    for (int index = 0; index < header_seen[lane].size(); index++) begin
+      if (header_seen[lane][index] <= to) begin
+        found = header_seen[lane][index];
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic real marker_before(int lane, real to);
+    real found;
+    found = -1.0;
+    for (int index = 0; index < marker_taken[lane].size(); index++) begin
+      if (marker_taken[lane][index] <= to) begin
+        found = marker_taken[lane][index];
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic int markers_between(int lane, real from, real to);
+    int count;
+    count = 0;
+    for (int index = 0; index < marker_taken[lane].size(); index++) begin
+      if (marker_taken[lane][index] > from && marker_taken[lane][index] <= to) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int cells_to_peers_ending(int lane, real from, real to);
+    int count;
+    count = 0;
+    for (int index = 0; index < last_block_seen[lane].size(); index++) begin
+      if (last_block_seen[lane][index] > from && last_block_seen[lane][index] <= to &&
+          last_block_dest[lane][index] != own) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int peer_cells_lost();
+    int count;
+    count = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      if (port != own) begin
+        count += net.streams[port].lost;
+      end
+    end
+    return count;
+  endfunction
+
+  // a lane out of lock in mid-traffic
+  task automatic lock_lost_in_traffic(int lane, bit automatic_down, output int into_failed);
+    int window;
+    int near_edge;
+    int after_edge;
+    int late;
+    int all_late;
+    logic [31:0] status;
+    real last_marker;
+    real predicted;
+    real fail_time;
+    real restore_time;
+    real miss;
+    real lock_fall;
+    real bound;
+    real relock;
+    real earliest;
+    real last_sent;
+    real first_back;
+    string what;
+    what = $sformatf("lane %0d out of lock with AUTO_DOWN %0d", lane, automatic_down);
+    phase = what;
+
+    // two markers missing
+    wait_frame_slot(lane, 20);
+    last_marker = marker_taken[lane][marker_taken[lane].size() - 1];
+    if ($realtime - last_marker > 40.0) begin
+      fail($sformatf("bench: %s, no marker taken in the last 40 ns", what));
+    end
+    net.planes[lane].corrupt_markers = 2;
+    second_miss_taken[lane] = -1.0;
+    predicted = last_marker + (2 * FRAME_BLOCKS + 1) * BLOCK_PERIOD;
+    wait_ns(predicted - 150.0 - $realtime);
+
+    // the plane fails only just before the lock falls, because its losses would soon stall
+    // the destinations' windows and leave the lane idle by then
+    net.planes[lane].usable = 0;
+    window = net.planes[lane].open_window($realtime - 60.0, FATE_MAYBE);
+    net.planes[lane].fail_plane();
+    net.planes[lane].corrupt_markers = 0;
+    fail_time = $realtime;
+    read_register(REG_STATUS, status);
+    if (!status[lane]) begin
+      fail($sformatf("%s: lock lost after one missing marker (STATUS %03h)", what, status[8:0]));
+    end
+    while (second_miss_taken[lane] < 0.0 && $realtime < predicted + 100.0) begin
+      cycles(1);
+    end
+    if (second_miss_taken[lane] < 0.0) begin
+      fail($sformatf("bench: %s, block %0d after the last marker not taken by %0.1f ns", what,
+                     2 * FRAME_BLOCKS + 1, predicted + 100.0));
+      return;
+    end
+    miss = second_miss_taken[lane];
+    lock_fall = lock_fall_latest(miss);
+    bound = last_header_latest(lock_fall);
+    wait_until(bound + 20.0);
+    read_register(REG_STATUS, status);
+    if (status[lane] || status[4 + lane]) begin
+      fail($sformatf("%s: STATUS is %03h after the second missing marker", what, status[8:0]));
+    end
+
+    // marked down as well for a while
+    if (automatic_down) begin
+      write_plane_down(4'h1 << lane, 1);
+      wait_ns(300.0);
+      write_plane_down(4'h0, 1);
+    end
+
+    // markers return
+    wait_frame_slot(lane, 2030);
+    restore_time = $realtime;
+    net.planes[lane].failed = 0;
+    wait_status(32'h1 << lane, 32'h1 << lane, 3.0 * net.frame_period, {what, ", lock regained"});
+    relock = marker_before(lane, $realtime);
+    if (markers_between(lane, restore_time, relock) < 2) begin
+      fail($sformatf("%s: locked again after one marker", what));
+    end
+    net.planes[lane].close_window(window, $realtime);
+    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, {what, ", aligned again"});
+    net.planes[lane].usable = 1;
+    wait_ns(500.0);
+
+    // cells around the loss of lock
+    earliest = first_header_earliest(relock);
+    near_edge = headers_between(lane, miss - 200.0, miss);
+    after_edge = headers_between(lane, lock_fall + SLOW_BLOCK, bound);
+    last_sent = last_header_before(lane, automatic_down ? earliest : restore_time);
+    late = headers_between(lane, bound, automatic_down ? earliest : restore_time);
+    all_late = 0;
+    for (int other = 0; other < LANES; other++) begin
+      all_late += headers_between(other, bound, restore_time);
+    end
+    first_back = first_header_after(lane, automatic_down ? bound : restore_time);
+    into_failed = cells_to_peers_ending(lane, fail_time, restore_time);
+    $display("%s: block %0d after the last marker taken at %0.2f ns, %0d cells in the 200 ns before",
+             what, 2 * FRAME_BLOCKS + 1, miss, near_edge);
+    $display("%s: %0d cells to peers sent into the failed plane", what, into_failed);
+    if (automatic_down) begin
+      $display("%s: %0d cells after the latest lock edge, the last %0.1f ns after the block (bound %0.1f)",
+               what, after_edge, last_sent - miss, bound - miss);
+      $display("%s: first cell %0.1f ns after the marker that locks the lane again (earliest %0.1f)",
+               what, first_back - relock, earliest - relock);
+    end else begin
+      $display("%s: %0d of %0d cells on the lane from the bound to the markers' return", what,
+               late, all_late);
+    end
+
+    if (near_edge < 2) begin
+      fail($sformatf("bench: %s, only %0d cells on the lane in the 200 ns before its lock fell",
+                     what, near_edge));
+    end
+    if (automatic_down) begin
+      if (late != 0) begin
+        fail($sformatf("%s: %0d cells on the lane after %0.1f ns past its lock fell, first at %0.1f ns",
+                       what, late, bound - miss, first_header_after(lane, bound) - miss));
+      end
+      if (after_edge > 3) begin
+        fail($sformatf("%s: %0d cells on the lane after the lock fell, at most 3 expected", what,
+                       after_edge));
+      end
+      if (first_back < 0.0 || first_back - relock > 500.0) begin
+        fail($sformatf("%s: no cell on the lane within 500 ns of the lock regained", what));
+      end
+    end else begin
+      if (late < 10 || late * 8 < all_late) begin
+        fail($sformatf("%s: %0d of %0d cells on the lane after its lock fell", what, late,
+                       all_late));
+      end
+    end
+  endtask
+
+  // lanes reset with AUTO_DOWN set
+  task automatic resets_with_auto_down();
+    int lanes [2] = '{0, 2};
+    int window [2];
+    real relock [2] = '{-1.0, -1.0};
+    real reset_time;
+    real release_time;
+    real started;
+    logic [31:0] status;
+    phase = "receive resets with AUTO_DOWN 1";
+    foreach (lanes[index]) begin
+      window[index] = net.planes[lanes[index]].open_window($realtime - 40.0, FATE_MAYBE);
+      net.planes[lanes[index]].usable = 0;
+    end
+    lane_edge(0);
+    #(0.2);
+    reset_time = $realtime;
+    rx_rst_n[0] = 1'b0;
+    rx_rst_n[2] = 1'b0;
+    repeat (8) lane_edge(0);
+    fork
+      expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, AUTO_DOWN, "PLANE_DOWN as the receive resets end");
+    join_none
+    #(0.2);
+    rx_rst_n[0] = 1'b1;
+    rx_rst_n[2] = 1'b1;
+    release_time = $realtime;
+    wait_ns(60.0);
+    read_register(REG_STATUS, status);
+    if (status[0] || status[2]) begin
+      fail($sformatf("STATUS is %03h after the resets of lanes 0 and 2", status[8:0]));
+    end
+
+    // the marker that locks each lane is the last one before the read that shows the lock
+    started = $realtime;
+    while ((relock[0] < 0.0 || relock[1] < 0.0) && $realtime - started < 3.0 * net.frame_period) begin
+      read_register(REG_STATUS, status);
+      foreach (lanes[index]) begin
+        if (relock[index] < 0.0 && status[lanes[index]]) begin
+          relock[index] = marker_before(lanes[index], $realtime);
+          net.planes[lanes[index]].close_window(window[index], $realtime);
+          if (markers_between(lanes[index], release_time, relock[index]) < 2) begin
+            fail($sformatf("lane %0d locked after one marker following its reset", lanes[index]));
+          end
+        end
+      end
+      #(97.0);
+    end
+    if (relock[0] < 0.0 || relock[1] < 0.0) begin
+      fail($sformatf("lanes 0 and 2 not locked after their resets (STATUS %03h)", status[8:0]));
+      return;
+    end
+    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, "aligned after the receive resets");
+    foreach (lanes[index]) begin
+      net.planes[lanes[index]].usable = 1;
+    end
+    wait_ns(500.0);
+
+    // the reset clears the lock through three synchronizer stages
+    foreach (lanes[index]) begin
+      int lane;
+      int near_reset;
+      int late;
+      real bound;
+      real earliest;
+      real first_back;
+      lane = lanes[index];
+      bound = last_header_latest(reset_time + 4.0 * core_period);
+      earliest = first_header_earliest(relock[index]);
+      near_reset = headers_between(lane, reset_time - 200.0, reset_time);
+      late = headers_between(lane, bound, earliest);
+      first_back = first_header_after(lane, bound);
+      $display("receive reset of lane %0d: %0d cells in the 200 ns before, last %0.1f ns after the reset (bound %0.1f), first %0.1f ns after the locking marker (earliest %0.1f)",
+               lane, near_reset, last_header_before(lane, earliest) - reset_time,
+               bound - reset_time, first_back - relock[index], earliest - relock[index]);
+      if (near_reset < 2) begin
+        fail($sformatf("bench: only %0d cells on lane %0d in the 200 ns before its reset", near_reset,
+                       lane));
+      end
+      if (late != 0) begin
+        fail($sformatf("%0d cells on lane %0d between its reset and its lock", late, lane));
+      end
+      if (first_back < 0.0 || first_back - relock[index] > 500.0) begin
+        fail($sformatf("no cell on lane %0d within 500 ns of its lock after the reset", lane));
+      end
+    end
+  endtask
+
+  // after the checks of planes, or alone after a bring-up
+  task automatic auto_down_checks();
+    int into_failed [2];
+    int lost_before;
+    int lost_cells_before;
+    int maybe_cells_before;
+    int lost_to_peers;
+    logic [31:0] data;
+    watchdog_ns = $realtime + 80000.0;
+    clear_counters();
+    lost_before = peer_cells_lost();
+    lost_cells_before = net.lost_cells;
+    maybe_cells_before = net.maybe_cells;
+    all_traffic(2, 0);
+    traffic_until = 1.0e18;
+    wait_ns(500.0);
+
+    // lock lost without and with AUTO_DOWN
+    lock_lost_in_traffic(3, 0, into_failed[0]);
+    write_plane_down(4'h0, 1);
+    lock_lost_in_traffic(1, 1, into_failed[1]);
+    resets_with_auto_down();
+    stop_traffic();
+    wait_delivered(20000.0, "automatic plane down");
+
+    // only the cells sent into the failed planes are lost
+    lost_to_peers = peer_cells_lost() - lost_before;
+    $display("automatic plane down: %0d cells lost at the peers, %0d and %0d sent into the failed planes",
+             lost_to_peers, into_failed[0], into_failed[1]);
+    if (lost_to_peers != into_failed[0] + into_failed[1]) begin
+      fail($sformatf("%0d cells lost at the peers, %0d sent into the failed planes", lost_to_peers,
+                     into_failed[0] + into_failed[1]));
+    end
+    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "automatic plane down");
+    read_register(REG_LOST_CELLS, data);
+    if (data[15:0] < net.lost_cells - lost_cells_before ||
+        data[15:0] > net.lost_cells - lost_cells_before + net.maybe_cells - maybe_cells_before) begin
+      fail($sformatf("LOST_CELLS is %0d with %0d cells lost and %0d in doubt", data[15:0],
+                     net.lost_cells - lost_cells_before, net.maybe_cells - maybe_cells_before));
+    end
+
+    // kept through a transmit reset
+    phase = "transmit reset with AUTO_DOWN 1";
+    @(posedge tx_clk);
+    #(0.2);
+    tx_rst_n = 1'b0;
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, AUTO_DOWN, "PLANE_DOWN during the transmit reset");
+    repeat (10) @(posedge tx_clk);
+    fork
+      write_plane_down(4'h0, 0);
+    join_none
+    #(0.2);
+    tx_rst_n = 1'b1;
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, 32'h00, "PLANE_DOWN written as the transmit reset ends");
+    wait_ns(300.0);
+
+    // AUTO_DOWN beside the plane bits
+    write_register(REG_PLANE_DOWN, 32'hFFFF_FFF0);
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, AUTO_DOWN, "PLANE_DOWN written with ones above bit 3");
+    write_register(REG_PLANE_DOWN, 32'hFFFF_FF80);
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, 32'h00, "PLANE_DOWN written with ones above bit 6");
+    write_register(REG_PLANE_DOWN, 32'h0000_0030);
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, 32'h00, "PLANE_DOWN written with ones in bits 5:4");
+    write_plane_down(4'hA, 1);
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, AUTO_DOWN | 32'hA, "PLANE_DOWN with AUTO_DOWN");
+    write_plane_down(4'h5, 0);
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, 32'h05, "PLANE_DOWN without AUTO_DOWN");
+    write_plane_down(4'h0, 1);
+    expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, AUTO_DOWN, "AUTO_DOWN alone");
+    expect_register(REG_SOURCE, 32'hF, own, "SOURCE after PLANE_DOWN writes");
+    expect_register(REG_LOSS_TIMEOUT, 32'hFFFF, DEFAULT_LOSS_TIMEOUT, "LOSS_TIMEOUT after PLANE_DOWN writes");
+
+    // cleared by a core reset
+    phase = "core reset with AUTO_DOWN 1";
+    fork
+      begin
+        cycles(6);
+        expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, 32'h0, "PLANE_DOWN in the first access after a core reset");
+        write_plane_down(4'h0, 1);
+        write_source(own);
+        expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, AUTO_DOWN, "AUTO_DOWN set after a core reset");
+      end
+    join_none
+    core_reset_pulse(20);
+    check_restart_sequence();
+    wait_status(32'h1FF, 32'h0FF, 3.0 * net.frame_period, "after the core reset");
+  endtask
+
+  task automatic run_auto_down();
+    watchdog_ns = 10000.0;
+
+    // reset value in the first access
+    fork
+      expect_register(REG_PLANE_DOWN, 32'hFFFF_FFFF, 32'h0, "PLANE_DOWN in the first access after reset");
+    join_none
+    bring_up();
+    auto_down_checks();
+  endtask
 endmodule
