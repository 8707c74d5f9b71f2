diff --git a/rtl/rsmp.sv b/rtl/rsmp.sv
index 45838d5..91c7c84 100644
--- a/rtl/rsmp.sv
+++ b/rtl/rsmp.sv
@@ -342,6 +342,8 @@ module rsmp #(
   end
 
   // Output lanes
+  logic [1:0] dout_saturated;
+
   rsmp_output #(
     .TAPS (TAPS)
   ) u_output (
@@ -360,7 +362,8 @@ module rsmp #(
     .dout_i0      (dout_i0),
     .dout_q0      (dout_q0),
     .dout_i1      (dout_i1),
-    .dout_q1      (dout_q1)
+    .dout_q1      (dout_q1),
+    .dout_saturated (dout_saturated)
   );
 
   // Timing bus
@@ -423,7 +426,10 @@ module rsmp #(
     .arm_time_enable   (arm_time_enable),
     .arm_time          (arm_time),
     .sync_time         (sync_time),
-    .event_count       (event_count)
+    .event_count       (event_count),
+    .output_saturated  (dout_saturated),
+    .output_tag0       (dout_tag0),
+    .output_tag1       (dout_tag1)
   );
 
   // Configuration bridge
diff --git a/rtl/rsmp_ahb_slave.sv b/rtl/rsmp_ahb_slave.sv
index 005a83c..4ad4fb2 100644
--- a/rtl/rsmp_ahb_slave.sv
+++ b/rtl/rsmp_ahb_slave.sv
@@ -68,7 +68,7 @@ module rsmp_ahb_slave (
   // Decode the address phase
   assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE || state == DONE || state == ERROR_LAST);
 
-  assign control_block = ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:4] != 2'b11;
+  assign control_block = ahb_haddr[11:6] == 6'd0 && (ahb_haddr[5:4] != 2'b11 || ahb_haddr[3:2] == 2'b00);
   assign rate_pending  = ahb_haddr[11:7] == 5'b00010;
   assign rate_active   = ahb_haddr[11:7] == 5'b00100;
 
diff --git a/rtl/rsmp_output.sv b/rtl/rsmp_output.sv
index 603f332..375a8b4 100644
--- a/rtl/rsmp_output.sv
+++ b/rtl/rsmp_output.sv
@@ -18,7 +18,8 @@ module rsmp_output #(
   output logic [15:0]           dout_i0,
   output logic [15:0]           dout_q0,
   output logic [15:0]           dout_i1,
-  output logic [15:0]           dout_q1
+  output logic [15:0]           dout_q1,
+  output logic [1:0]            dout_saturated
 );
 
   logic                  delayed_valid;
@@ -45,6 +46,7 @@ module rsmp_output #(
   logic [1:0][1:0][15:0] lane_result;
   logic [1:0]            select_clk;
   logic [1:0]            product_clk;
+  logic [1:0][1:0]       lane_overflow;
 
   // Delay the side-band to meet the closed sums of edge 9
   rsmp_clock_gate u_delayed_clock_gate (
@@ -168,6 +170,7 @@ module rsmp_output #(
       assign overflow = scaled[18:15] != 4'b0000 && scaled[18:15] != 4'b1111;
       assign limit = scaled[18] ? 16'h8000 : 16'h7fff;
       assign lane_result[lane][component] = overflow ? limit : scaled[15:0];
+      assign lane_overflow[lane][component] = overflow;
     end
   end
 
@@ -202,4 +205,15 @@ module rsmp_output #(
     end
   end
 
+  // Flag the lanes whose sample saturates
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dout_saturated <= '0;
+    end else begin
+      for (int lane = 0; lane < 2; lane++) begin
+        dout_saturated[lane] <= product_valid[lane] && lane_overflow[lane] != 2'b00;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/rsmp_regs.sv b/rtl/rsmp_regs.sv
index c3d3254..a319af8 100644
--- a/rtl/rsmp_regs.sv
+++ b/rtl/rsmp_regs.sv
@@ -29,7 +29,10 @@ module rsmp_regs #(
   output logic             arm_time_enable,
   output logic [47:0]      arm_time,
   input  logic [47:0]      sync_time,
-  input  logic [15:0]      event_count
+  input  logic [15:0]      event_count,
+  input  logic [1:0]       output_saturated,
+  input  logic [4:0]       output_tag0,
+  input  logic [4:0]       output_tag1
 );
 
   localparam logic [31:0] IDENTIFIER = 32'h5253_4D50;
@@ -49,6 +52,7 @@ module rsmp_regs #(
   logic        select_arm_time_high;
   logic        select_rate_pending;
   logic        select_rate_active;
+  logic        select_sat_status;
   logic        access_read;
   logic [4:0]  channel;
   logic [31:0] caps;
@@ -60,6 +64,9 @@ module rsmp_regs #(
   logic        arm_time_high_enable;
   logic        arm_time_low_clk;
   logic        arm_time_high_clk;
+  logic [31:0] sat_set;
+  logic [31:0] sat_clear;
+  logic [31:0] sat_status;
 
   // Decode the word address
   assign select_id             = access_address == 8'h00;
@@ -74,6 +81,7 @@ module rsmp_regs #(
   assign select_sync_time_high = access_address == 8'h09;
   assign select_arm_time_low   = access_address == 8'h0A;
   assign select_arm_time_high  = access_address == 8'h0B;
+  assign select_sat_status     = access_address == 8'h0C;
   assign select_rate_pending   = access_address[7:5] == 3'b010;
   assign select_rate_active    = access_address[7:5] == 3'b100;
 
@@ -147,6 +155,22 @@ module rsmp_regs #(
     end
   end
 
+  // Set SAT_STATUS from the lanes, ahead of a clear on the same edge
+  for (genvar c = 0; c < CHANNELS; c++) begin : gen_sat
+    assign sat_set[c] = (output_saturated[0] && output_tag0 == 5'(c))
+                      || (output_saturated[1] && output_tag1 == 5'(c));
+  end
+
+  assign sat_clear = {32{access_valid && access_write && select_sat_status}} & access_write_data;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_status <= '0;
+    end else begin
+      sat_status <= (sat_status & ~sat_clear) | sat_set;
+    end
+  end
+
   // Select the read data
   assign caps = {16'd0, 8'(CHANNELS), 8'(TAPS)};
   assign ctrl = {23'd0, arm_time_enable, 4'd0, sync_delay};
@@ -163,6 +187,7 @@ module rsmp_regs #(
                           | ({32{select_arm_time_low}} & arm_time_low)
                           | ({32{select_arm_time_high}} & {16'd0, arm_time_high})
                           | ({32{select_rate_pending}} & rate_pending[channel])
-                          | ({32{select_rate_active}} & rate_active[channel]);
+                          | ({32{select_rate_active}} & rate_active[channel])
+                          | ({32{select_sat_status}} & sat_status);
 
 endmodule
