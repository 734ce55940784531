--- a/rtl/fip_port.sv
+++ b/rtl/fip_port.sv
@@ -164,8 +164,11 @@
   logic [3:0]  crc16_error;
   logic        window_drop;
   logic        cell_lost;
+  logic        source_write;
+  logic        source_written;
   logic        restart_flag;
   logic        restart_quiet;
+  logic        tx_lanes_reset_n;
 
   fip_registers u_registers (
     .clk(core_clk),
@@ -179,6 +182,8 @@
     .ctl_rdata(ctl_rdata),
     .ctl_ack(ctl_ack),
     .own_source(own_source),
+    .source_write(source_write),
+    .source_written(source_written),
     .plane_down(plane_down),
     .auto_down(auto_down),
     .loss_timeout(loss_timeout),
@@ -201,9 +206,13 @@
   fip_restart u_restart (
     .clk(core_clk),
     .reset_n(core_reset_n),
+    .source_write(source_write),
+    .source_written(source_written),
+    .tx_ready(tx_reset_core_n),
     .lanes_ready(restart_lanes_ready),
     .restart_flag(restart_flag),
-    .restart_quiet(restart_quiet)
+    .running(restart_quiet),
+    .tx_enable(tx_lanes_reset_n)
   );
 
   // ingress
@@ -330,7 +339,7 @@
     fip_tx_lane u_tx_lane (
       .core_clk(core_clk),
       .core_reset_n(core_reset_n),
-      .tx_reset_core_n(tx_reset_core_n),
+      .tx_reset_core_n(tx_lanes_reset_n),
       .tx_clk(tx_clk),
       .tx_reset_n(tx_reset_n),
       .core_reset_tx_n(core_reset_tx_n),
--- a/rtl/fip_registers.sv
+++ b/rtl/fip_registers.sv
@@ -14,6 +14,8 @@
   output logic [31:0]          ctl_rdata,
   output logic                 ctl_ack,
   output logic [PORT_BITS-1:0] own_source,
+  output logic                 source_write,
+  output logic                 source_written,
   output logic [LANES-1:0]     plane_down,
   output logic                 auto_down,
   output logic [15:0]          loss_timeout,
@@ -38,7 +40,7 @@
   localparam logic [7:0] ADDRESS_ALIGN_LOSSES = 8'h0E;
 
   localparam logic [31:0] PORT_ID = 32'h4649_5001;
-  localparam logic [15:0] LOSS_TIMEOUT_RESET = 16'd2048;
+  localparam logic [15:0] LOSS_TIMEOUT_RESET = 16'd4096;
   localparam int AUTO_DOWN_BIT = 6;
 
   // request handshake
@@ -141,6 +143,18 @@
     end
   end
 
+  // SOURCE written, and written since the core reset, which start the
+  // restart sequence
+  assign source_write = write_strobe && ctl_addr == ADDRESS_SOURCE;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      source_written <= 1'b0;
+    end else if (source_write) begin
+      source_written <= 1'b1;
+    end
+  end
+
   // counters
   logic [LANES-1:0][15:0] crc8_count;
   logic [LANES-1:0][15:0] crc16_count;
--- a/rtl/fip_restart.sv
+++ b/rtl/fip_restart.sv
@@ -1,9 +1,13 @@
 module fip_restart (
   input  logic clk,
   input  logic reset_n,
+  input  logic source_write,
+  input  logic source_written,
+  input  logic tx_ready,
   input  logic lanes_ready,
   output logic restart_flag,
-  output logic restart_quiet
+  output logic running,
+  output logic tx_enable
 );
 
   import fip_pkg::*;
@@ -12,6 +16,14 @@
   localparam int COUNT_BITS = $clog2(RESTART_CYCLES);
 
   logic [COUNT_BITS-1:0] count;
+  logic                  started;
+  logic                  restart_quiet;
+  logic                  start;
+  logic                  count_clear;
+  logic                  tx_free;
+  logic                  started_next;
+  logic                  steps_held;
+  logic                  steps_reset_n;
   logic                  flag_end;
   logic                  steps_end;
   logic                  steps_done;
@@ -25,29 +37,90 @@
   // the flags again, so that a dead plane cannot hold the port
   assign wait_over = ((steps_end || steps_done) && lanes_ready) || (steps_done && flag_end);
 
+  // the steps start once SOURCE is written, or once they could have ended
+  // without a write, with the transmit side out of reset. until then the
+  // count runs from the release and serves as that bound.
+  assign start = !started && tx_ready && (source_written || steps_done);
+  assign steps_reset_n = reset_n && !start;
+
+  // held from the release to the cycle after the start, the restart counts as
+  // running. restart_quiet can have fallen during the wait, and is set again
+  // in that cycle.
+  assign running = restart_quiet || steps_held;
+
+  // once SOURCE is written or the bound has passed, the count waits at zero
+  // for the start, so that the start itself need not clear it
+  assign count_clear = !started && (source_written || steps_done);
+
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || count_clear) begin
       count <= '0;
+    end else if (running) begin
+      count <= count + 1'b1;
+    end
+  end
+
+  // the flag stays set until the start, so that the first block after it
+  // carries the flag
+  always_ff @(posedge clk) begin
+    if (!reset_n || !started) begin
       restart_flag <= 1'b1;
+    end else if (running && flag_end) begin
+      restart_flag <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
       restart_quiet <= 1'b1;
-    end else if (restart_quiet) begin
-      count <= count + 1'b1;
-      if (flag_end) begin
-        restart_flag <= 1'b0;
-      end
-      if (wait_over) begin
-        restart_quiet <= 1'b0;
-      end
+    end else if (running) begin
+      restart_quiet <= !wait_over;
     end
   end
 
   // lock wait
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!steps_reset_n) begin
       steps_done <= 1'b0;
     end else if (steps_end) begin
       steps_done <= 1'b1;
     end
   end
 
+  // a transmit reset or a SOURCE write before the end of the sequence sends
+  // it back to the wait for its start, so that every flag follows the last
+  // transmit reset and carries the last SOURCE written. in a write's cycle
+  // started stays low, and the steps start again in the next.
+  assign tx_free = tx_ready && !source_write;
+  assign started_next = started ? !(restart_quiet && !tx_free) : tx_free && (source_written || steps_done);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      started <= 1'b0;
+    end else begin
+      started <= started_next;
+    end
+  end
+
+  // until the start the transmit lanes' core side stays as in a transmit
+  // reset, so the lanes send markers and bare idle blocks. it rises with
+  // started and falls a cycle after tx_ready. tx_ready is the synchronizer's
+  // last stage, whose earlier stages must feed nothing else.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      tx_enable <= 1'b0;
+    end else begin
+      tx_enable <= tx_ready && started_next;
+    end
+  end
+
+  // registered, so that running adds a single gate to restart_quiet's loads
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      steps_held <= 1'b1;
+    end else begin
+      steps_held <= !started_next || start;
+    end
+  end
+
 endmodule
