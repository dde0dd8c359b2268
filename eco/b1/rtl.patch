diff -ruN a/rtl/wpc.sv b/rtl/wpc.sv
--- a/rtl/wpc.sv
+++ b/rtl/wpc.sv
@@ -64,6 +64,7 @@
   logic [4:0]               align_delay;
   logic [3:0]               step_s;
   logic [3:0]               step_m;
+  logic                     freeze;
   logic [4:0][7:0]          linear;
   logic signed [7:0]        shift [DERIV_TAPS];
   logic signed [7:0]        erase;
@@ -234,6 +235,7 @@
       .cfg_r             (erase),
       .cfg_step_s        (step_s),
       .cfg_step_m        (step_m),
+      .cfg_freeze        (freeze),
       .bcast_s           (lane_s[lane]),
       .bcast_b           (lane_b[lane]),
       .peer_s            (lane_s),
@@ -307,6 +309,7 @@
     .align_delay    (align_delay),
     .step_s         (step_s),
     .step_m         (step_m),
+    .freeze         (freeze),
     .linear         (linear),
     .shift          (shift),
     .erase          (erase),
diff -ruN a/rtl/wpc_lane.sv b/rtl/wpc_lane.sv
--- a/rtl/wpc_lane.sv
+++ b/rtl/wpc_lane.sv
@@ -22,6 +22,7 @@
   input  logic signed [7:0]  cfg_r,
   input  logic [3:0]         cfg_step_s,
   input  logic [3:0]         cfg_step_m,
+  input  logic               cfg_freeze,
 
   // COEFFICIENT BROADCAST, CYCLE 3
   output logic signed [15:0] bcast_s,
@@ -310,6 +311,7 @@
     .cfg_r         (erase_copy),
     .cfg_step_s    (step_s_copy),
     .cfg_step_m    (step_m_copy),
+    .cfg_freeze    (cfg_freeze),
     .read_data      (coef_read),
     .read_collision (coef_collision),
     .bank_value     (coef_value),
diff -ruN a/rtl/wpc_regs.sv b/rtl/wpc_regs.sv
--- a/rtl/wpc_regs.sv
+++ b/rtl/wpc_regs.sv
@@ -29,6 +29,7 @@
   output logic [4:0]        align_delay,
   output logic [3:0]        step_s,
   output logic [3:0]        step_m,
+  output logic              freeze,
   output logic [4:0][7:0]   linear,
   output logic signed [7:0] shift [DERIV_TAPS],
   output logic signed [7:0] erase,
@@ -103,7 +104,7 @@
 
   // READ DATA
   wpc_revision #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -122,7 +123,7 @@
       CTRL: read_value = {31'd0, enable};
       STATUS: read_value = {29'd0, in_run, clear_active, busy};
       ALIGN: read_value = {27'd0, align_delay};
-      STEP: read_value = {20'd0, step_m, 4'd0, step_s};
+      STEP: read_value = {15'd0, freeze, 4'd0, step_m, 4'd0, step_s};
       LINEAR0: read_value = linear[3:0];
       LINEAR1: read_value = {24'd0, linear[4]};
       SHIFT0: read_value = shift_bytes[3:0];
@@ -142,6 +143,7 @@
       align_delay <= '0;
       step_s <= '0;
       step_m <= '0;
+      freeze <= 1'b0;
       linear <= '0;
       erase <= '0;
       irq_enable <= '0;
@@ -152,6 +154,7 @@
         STEP: begin
           step_s <= access_wdata[3:0];
           step_m <= access_wdata[11:8];
+          freeze <= access_wdata[16];
         end
         LINEAR0: linear[3:0] <= access_wdata;
         LINEAR1: linear[4] <= access_wdata[7:0];
diff -ruN a/rtl/wpc_update.sv b/rtl/wpc_update.sv
--- a/rtl/wpc_update.sv
+++ b/rtl/wpc_update.sv
@@ -21,6 +21,7 @@
   input  logic signed [7:0]  cfg_r,
   input  logic [3:0]         cfg_step_s,
   input  logic [3:0]         cfg_step_m,
+  input  logic               cfg_freeze,                // no coefficient update
   input  logic [31:0]        read_data,                // read data register, cycle 3
   output logic               read_collision,           // read data register to load zero, cycle 2
   output logic [31:0]        bank_value,               // collision bypassed word, cycle 3
@@ -128,7 +129,7 @@
   end
 
   // b is +1 (01), -1 (11) or 0 (00)
-  assign update_cor = trans_cor[0] && measured_cor && last_measured;
+  assign update_cor = trans_cor[0] && measured_cor && last_measured && !cfg_freeze;
 
   always_ff @(posedge clk) begin
     correlation_step <= correlation;
