diff -ruN a/model/rsmp_model.sv b/model/rsmp_model.sv
--- a/model/rsmp_model.sv
+++ b/model/rsmp_model.sv
@@ -10,6 +10,7 @@
   localparam int STATUS_LATENCY = 13;
   localparam longint STATUS_HISTORY = 8192;
   localparam logic [31:0] ID_VALUE = 32'h5253_4D50;
+  localparam logic [7:0] METAL_REV = 8'd1;
   localparam logic [31:0] RATE_RESET = 32'h8000_0000;
   localparam longint SUM_MIN = -(64'sd1 <<< 22);
   localparam longint SUM_MAX = (64'sd1 <<< 22) - 1;
@@ -645,7 +646,7 @@
         end
         12'h004: begin
           error = write;
-          read_data = write ? '0 : {16'd0, 8'(CHANNELS), 8'(taps)};
+          read_data = write ? '0 : {8'd0, METAL_REV, 8'(CHANNELS), 8'(taps)};
         end
         12'h008: begin
           if (write) begin
diff -ruN a/rtl/rsmp_regs.sv b/rtl/rsmp_regs.sv
--- a/rtl/rsmp_regs.sv
+++ b/rtl/rsmp_regs.sv
@@ -37,6 +37,7 @@
 
   localparam logic [31:0] IDENTIFIER = 32'h5253_4D50;
   localparam int          CHANNELS   = 32;
+  localparam logic [7:0]  METAL_REV  = 8'd1;
 
   logic        select_id;
   logic        select_caps;
@@ -172,7 +173,7 @@
   end
 
   // Select the read data
-  assign caps = {16'd0, 8'(CHANNELS), 8'(TAPS)};
+  assign caps = {8'd0, METAL_REV, 8'(CHANNELS), 8'(TAPS)};
   assign ctrl = {23'd0, arm_time_enable, 4'd0, sync_delay};
 
   assign access_read_data = ({32{select_id}} & IDENTIFIER)
diff -ruN a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -34,6 +34,7 @@
   localparam logic [11:0] ADDRESS_RATE_ACTIVE = 12'h200;
 
   localparam logic [31:0] RATE_099 = 32'hFD70_A3D7;
+  localparam logic [31:0] CAPS_VALUE = {8'd0, 8'd1, 8'd32, 8'(TAPS)};
 
   // Block ports
   logic        sclk = 1'b0;
@@ -931,6 +932,12 @@
     note("resets released");
     check_register(ADDRESS_ID);
     check_register(ADDRESS_CAPS);
+
+    // Compare CAPS with its documented value too, because the model builds it the same way as the RTL
+    if (transfers[0].error || transfers[0].read_data !== CAPS_VALUE) begin
+      fail($sformatf("CAPS reads %h, error %b, expected %h", transfers[0].read_data, transfers[0].error,
+                     CAPS_VALUE));
+    end
   endtask
 
   task automatic set_rate(int channel, logic [31:0] rate);
diff -ruN a/tests/pair/rsmp_pair_tb.sv b/tests/pair/rsmp_pair_tb.sv
--- a/tests/pair/rsmp_pair_tb.sv
+++ b/tests/pair/rsmp_pair_tb.sv
@@ -30,6 +30,7 @@
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CAPS = 12'h004;
+  localparam logic [7:0]  CAPS_METAL_REV = 8'd1;
   localparam logic [11:0] ADDRESS_CTRL = 12'h008;
   localparam logic [11:0] ADDRESS_ARM = 12'h00C;
   localparam logic [11:0] ADDRESS_ENABLE_PENDING = 12'h014;
@@ -863,7 +864,8 @@
             $sformatf("ID %h, error %b", identity[copy], error));
       ahb_transfer(copy, ADDRESS_CAPS, 0, '0, error, caps[copy], done);
       count(name_identity[copy], done && !error && caps[copy][15:8] === 8'd32 && caps[copy][7:0] >= 6
-                                 && caps[copy][7:0] <= 10 && caps[copy][31:16] === '0,
+                                 && caps[copy][7:0] <= 10 && caps[copy][23:16] === CAPS_METAL_REV
+                                 && caps[copy][31:24] === '0,
             $sformatf("CAPS %h, error %b", caps[copy], error));
     end
     count(name_identity[1], caps[0] === caps[1], $sformatf("CAPS %h in copy 0, %h in copy 1", caps[0], caps[1]));
diff -ruN a/tests/xprop/rsmp_xprop_tb.sv b/tests/xprop/rsmp_xprop_tb.sv
--- a/tests/xprop/rsmp_xprop_tb.sv
+++ b/tests/xprop/rsmp_xprop_tb.sv
@@ -17,6 +17,7 @@
   localparam int SRST_EDGES = 3;
 
   localparam logic [11:0] ID = 12'h000;
+  localparam logic [11:0] CAPS = 12'h004;
   localparam logic [11:0] CTRL = 12'h008;
   localparam logic [11:0] ARM = 12'h00C;
   localparam logic [11:0] ENABLE_PENDING = 12'h014;
@@ -32,6 +33,10 @@
   localparam logic [31:0] CHANNELS = (32'd1 << 5) | (32'd1 << 17);
   localparam logic [31:0] RATE_RESET = 32'h8000_0000;
 
+  // Keep TAPS equal to the default of rsmp, because a netlist carries no parameter to read it from
+  localparam int TAPS = 9;
+  localparam logic [31:0] CAPS_VALUE = {8'd0, 8'd1, 8'd32, 8'(TAPS)};
+
   logic        sclk = 1'b0;
   logic        hclk = 1'b0;
   logic        srst_n = 1'b0;
@@ -311,7 +316,8 @@
     logic [31:0] read_data;
     ahb_transfer(address, 1'b0, '0, response, read_data);
     observe(name, response === 1'b0 && !$isunknown(read_data) && (!compare || read_data === expected),
-            $sformatf("response %b, data %h", response, read_data));
+            compare ? $sformatf("response %b, data %h, expected %h", response, read_data, expected)
+                    : $sformatf("response %b, data %h", response, read_data));
   endtask
 
   task automatic expect_error(string name, logic [11:0] address, bit at_once);
@@ -398,6 +404,7 @@
     declare("ERROR while only srst_n is low");
     declare("ERROR in the first hclk cycle after srst_n");
     declare("ID reads back");
+    declare("CAPS reads back");
     declare("configuration writes OKAY");
     declare("RATE_PENDING reads back");
     declare("ENABLE_ACTIVE after the sync event");
@@ -441,6 +448,7 @@
     // Read the identifier and every writable register at its reset value
     repeat (6) @(posedge hclk);
     read_register("ID reads back", ID, ID_VALUE, 1'b1);
+    read_register("CAPS reads back", CAPS, CAPS_VALUE, 1'b1);
     $display("xprop: %0.3f ns, reading %0d writable registers after the first srst_n", $realtime, writable.size());
     read_writable(FIRST_RESET);
 
