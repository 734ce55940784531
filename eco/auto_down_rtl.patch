--- a/rtl/fip_port.sv
+++ b/rtl/fip_port.sv
@@ -155,6 +155,7 @@
   // registers
   logic [3:0]  own_source;
   logic [3:0]  plane_down;
+  logic        auto_down;
   logic [15:0] loss_timeout;
   logic [3:0]  lane_locked;
   logic [3:0]  lane_aligned;
@@ -179,6 +180,7 @@
     .ctl_ack(ctl_ack),
     .own_source(own_source),
     .plane_down(plane_down),
+    .auto_down(auto_down),
     .loss_timeout(loss_timeout),
     .lane_locked(lane_locked),
     .lane_aligned(lane_aligned),
@@ -285,13 +287,19 @@
   logic [3:0] tx_grant_target;
   logic [4:0] tx_grant_count;
 
+  // with AUTO_DOWN set, a plane whose receive lane is out of lock gets no
+  // new cell. the receive side already ignores such a lane.
+  logic [3:0] spray_down;
+
+  assign spray_down = plane_down | ({4{auto_down}} & ~lane_locked);
+
   fip_scheduler u_scheduler (
     .clk(core_clk),
     .reset_n(core_reset_n),
     .test_enable(scan_en),
     .own_source(own_source),
     .restart_quiet(restart_quiet),
-    .plane_down(plane_down),
+    .plane_down(spray_down),
     .lane_up(lane_up),
     .lane_credit(lane_credit),
     .enqueue_valid(enqueue_valid),
--- a/rtl/fip_registers.sv
+++ b/rtl/fip_registers.sv
@@ -15,6 +15,7 @@
   output logic                 ctl_ack,
   output logic [PORT_BITS-1:0] own_source,
   output logic [LANES-1:0]     plane_down,
+  output logic                 auto_down,
   output logic [15:0]          loss_timeout,
   input  logic [LANES-1:0]     lane_locked,
   input  logic [LANES-1:0]     lane_aligned,
@@ -38,6 +39,7 @@
 
   localparam logic [31:0] PORT_ID = 32'h4649_5001;
   localparam logic [15:0] LOSS_TIMEOUT_RESET = 16'd2048;
+  localparam int AUTO_DOWN_BIT = 6;
 
   // request handshake
   logic request;
@@ -123,6 +125,7 @@
     if (!reset_n) begin
       own_source <= '0;
       plane_down <= '0;
+      auto_down <= 1'b0;
       loss_timeout <= LOSS_TIMEOUT_RESET;
     end else if (write_strobe) begin
       if (ctl_addr == ADDRESS_SOURCE) begin
@@ -130,6 +133,7 @@
       end
       if (ctl_addr == ADDRESS_PLANE_DOWN) begin
         plane_down <= ctl_wdata[LANES-1:0];
+        auto_down <= ctl_wdata[AUTO_DOWN_BIT];
       end
       if (ctl_addr == ADDRESS_LOSS_TIMEOUT) begin
         loss_timeout <= ctl_wdata[15:0];
@@ -211,7 +215,7 @@
     case (ctl_addr)
       ADDRESS_PORT_ID: read_value = PORT_ID;
       ADDRESS_SOURCE: read_value[PORT_BITS-1:0] = own_source;
-      ADDRESS_PLANE_DOWN: read_value[LANES-1:0] = plane_down;
+      ADDRESS_PLANE_DOWN: read_value[AUTO_DOWN_BIT:0] = {auto_down, 2'b00, plane_down};
       ADDRESS_LOSS_TIMEOUT: read_value[15:0] = loss_timeout;
       ADDRESS_STATUS: read_value[2*LANES:0] = {restart_active, lane_aligned, lane_locked};
       ADDRESS_LANE_ERRORS + 8'd0: read_value = {crc16_count[0], crc8_count[0]};
