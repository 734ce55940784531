--- a/rtl/fip_port.sv
+++ b/rtl/fip_port.sv
@@ -192,9 +192,16 @@
     .lane_dropped(lane_dropped)
   );
 
+  // the restart waits for every lane that PLANE_DOWN does not mark down.
+  // AUTO_DOWN is left out, since every lane is out of lock after a core reset
+  logic restart_lanes_ready;
+
+  assign restart_lanes_ready = &(lane_locked | plane_down);
+
   fip_restart u_restart (
     .clk(core_clk),
     .reset_n(core_reset_n),
+    .lanes_ready(restart_lanes_ready),
     .restart_flag(restart_flag),
     .restart_quiet(restart_quiet)
   );
--- a/rtl/fip_restart.sv
+++ b/rtl/fip_restart.sv
@@ -1,6 +1,7 @@
 module fip_restart (
   input  logic clk,
   input  logic reset_n,
+  input  logic lanes_ready,
   output logic restart_flag,
   output logic restart_quiet
 );
@@ -11,6 +12,18 @@
   localparam int COUNT_BITS = $clog2(RESTART_CYCLES);
 
   logic [COUNT_BITS-1:0] count;
+  logic                  flag_end;
+  logic                  steps_end;
+  logic                  steps_done;
+  logic                  wait_over;
+
+  assign flag_end = count == COUNT_BITS'(RESTART_FLAG_CYCLES - 1);
+  assign steps_end = count == COUNT_BITS'(RESTART_CYCLES - 1);
+
+  // the count runs on through the lock wait and wraps. the wait ends when
+  // the lanes are ready, or at the latest when the count reaches the end of
+  // the flags again, so that a dead plane cannot hold the port
+  assign wait_over = ((steps_end || steps_done) && lanes_ready) || (steps_done && flag_end);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -19,13 +32,22 @@
       restart_quiet <= 1'b1;
     end else if (restart_quiet) begin
       count <= count + 1'b1;
-      if (count == COUNT_BITS'(RESTART_FLAG_CYCLES - 1)) begin
+      if (flag_end) begin
         restart_flag <= 1'b0;
       end
-      if (count == COUNT_BITS'(RESTART_CYCLES - 1)) begin
+      if (wait_over) begin
         restart_quiet <= 1'b0;
       end
     end
   end
 
+  // lock wait
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      steps_done <= 1'b0;
+    end else if (steps_end) begin
+      steps_done <= 1'b1;
+    end
+  end
+
 endmodule
