diff -ruN a/model/rsmp_model.sv b/model/rsmp_model.sv
--- a/model/rsmp_model.sv
+++ b/model/rsmp_model.sv
@@ -7,6 +7,8 @@
   localparam int CHANNELS = 32;
   localparam int MAX_TAPS = 10;
   localparam int LATENCY = 12;
+  localparam int STATUS_LATENCY = 13;
+  localparam longint STATUS_HISTORY = 8192;
   localparam logic [31:0] ID_VALUE = 32'h5253_4D50;
   localparam logic [31:0] RATE_RESET = 32'h8000_0000;
   localparam longint SUM_MIN = -(64'sd1 <<< 22);
@@ -17,6 +19,7 @@
     int tag;
     int i;
     int q;
+    bit saturated;
   } rsmp_sample_t;
 
   typedef struct {
@@ -24,6 +27,12 @@
     bit     qualifies;
   } rsmp_event_t;
 
+  typedef struct {
+    longint      edge_index;
+    logic [31:0] mask;
+    logic [31:0] previous;
+  } rsmp_status_set_t;
+
   class rsmp_model;
 
     int taps;
@@ -57,6 +66,13 @@
     bit          in_reset;
     rsmp_event_t events [$];
 
+    // Saturation status, the lane flags in flight, and the sets of recent
+    // edges, which let an access be placed on an edge already clocked
+    logic [31:0]      sat_status;
+    rsmp_status_set_t status_due [$];
+    rsmp_status_set_t status_log [$];
+    longint           last_edge;
+
     // Outputs of the last slot
     int           closed_count;
     rsmp_sample_t closed [2];
@@ -67,6 +83,8 @@
     int ties_negative;
     int saturated_high;
     int saturated_low;
+    int limit_high;
+    int limit_low;
     int mu2_at_quarter;
     int slots_processed;
     int events_acted;
@@ -79,6 +97,9 @@
       ties_negative = 0;
       saturated_high = 0;
       saturated_low = 0;
+      limit_high = 0;
+      limit_low = 0;
+      last_edge = 0;
       mu2_at_quarter = 0;
       slots_processed = 0;
       events_acted = 0;
@@ -142,6 +163,9 @@
       sync_time_hold = '0;
       event_count = '0;
       events.delete();
+      sat_status = '0;
+      status_due.delete();
+      status_log.delete();
     endfunction
 
     function void enter_reset();
@@ -176,6 +200,10 @@
       other.event_count = event_count;
       other.in_reset = in_reset;
       other.events = events;
+      other.sat_status = sat_status;
+      other.status_due = status_due;
+      other.status_log = status_log;
+      other.last_edge = last_edge;
       return other;
     endfunction
 
@@ -236,7 +264,7 @@
     endfunction
 
     // Scale a closed sum by the rate, round and saturate
-    function int scale(int sum, logic [31:0] rate);
+    function int scale(int sum, logic [31:0] rate, output bit clipped);
       longint product;
       longint rounded;
       product = longint'(sum) * longint'(rate[31:14]);
@@ -252,14 +280,23 @@
       end else begin
         rounded = (product + (64'sd1 <<< 21)) >>> 22;
       end
+      clipped = 0;
       if (rounded > 32767) begin
         saturated_high++;
+        clipped = 1;
         return 32767;
       end
       if (rounded < -32768) begin
         saturated_low++;
+        clipped = 1;
         return -32768;
       end
+      if (rounded == 32767) begin
+        limit_high++;
+      end
+      if (rounded == -32768) begin
+        limit_low++;
+      end
       return int'(rounded);
     endfunction
 
@@ -281,6 +318,8 @@
       int closed_i [2];
       int closed_q [2];
       bit closes [2];
+      bit clipped_i;
+      bit clipped_q;
       longint close_exact_i [2];
       longint close_exact_q [2];
       int exact_closes;
@@ -401,8 +440,9 @@
         if (closes[lane]) begin
           closed[closed_count].lane = lane;
           closed[closed_count].tag = tag;
-          closed[closed_count].i = scale(closed_i[lane], rate);
-          closed[closed_count].q = scale(closed_q[lane], rate);
+          closed[closed_count].i = scale(closed_i[lane], rate, clipped_i);
+          closed[closed_count].q = scale(closed_q[lane], rate, clipped_q);
+          closed[closed_count].saturated = clipped_i || clipped_q;
           closed_count++;
         end
       end
@@ -447,9 +487,11 @@
     function void clock(longint edge_index, bit slot_valid, int tag, int i0, int q0, int i1, int q1, bit strobe,
                         logic [47:0] time_count);
       closed_count = 0;
+      last_edge = edge_index;
       if (in_reset) begin
         return;
       end
+      apply_status_sets(edge_index);
       while (events.size() > 0 && events[0].due_edge <= edge_index) begin
         rsmp_event_t due;
         due = events.pop_front();
@@ -460,6 +502,7 @@
       end
       if (slot_valid) begin
         slot(tag, i0, q0, i1, q1);
+        flag_saturation(edge_index, tag);
       end
       // Take SYNC_DELAY as the strobe arrives. The block taps its shift register
       // with the current value, so the two differ only if CTRL is written while
@@ -477,9 +520,96 @@
       return events.size() > 0;
     endfunction
 
-    // Register access, with its response
+    // Queue the status bit of a slot whose output saturates
+    function void flag_saturation(longint edge_index, int tag);
+      rsmp_status_set_t flag;
+      for (int lane = 0; lane < closed_count; lane++) begin
+        if (closed[lane].saturated) begin
+          flag.edge_index = edge_index + STATUS_LATENCY;
+          flag.mask = 32'h1 << tag;
+          flag.previous = '0;
+          status_due.push_back(flag);
+          return;
+        end
+      end
+    endfunction
+
+    // Set the status bits due on this edge and log them
+    function void apply_status_sets(longint edge_index);
+      while (status_due.size() > 0 && status_due[0].edge_index <= edge_index) begin
+        rsmp_status_set_t flag;
+        flag = status_due.pop_front();
+        if (flag.edge_index != edge_index) begin
+          invariant_failed("a status set was skipped");
+        end
+        flag.previous = sat_status;
+        sat_status |= flag.mask;
+        status_log.push_back(flag);
+      end
+      while (status_log.size() > 0 && status_log[0].edge_index < edge_index - STATUS_HISTORY) begin
+        void'(status_log.pop_front());
+      end
+    endfunction
+
+    // An access on edge e sees the status held before e. A negative edge
+    // means the next edge, after every edge clocked so far.
+    function longint access_edge(longint edge_index);
+      return (edge_index < 0 || edge_index > last_edge) ? last_edge + 1 : edge_index;
+    endfunction
+
+    // Search from the newest set, because accesses fall on recent edges
+    function logic [31:0] status_before(longint edge_index);
+      logic [31:0] value;
+      edge_index = access_edge(edge_index);
+      value = sat_status;
+      for (int index = status_log.size() - 1; index >= 0 && status_log[index].edge_index >= edge_index; index--) begin
+        value = status_log[index].previous;
+      end
+      return value;
+    endfunction
+
+    function logic [31:0] status_sets_between(longint first_edge, longint last_edge_excluded);
+      logic [31:0] mask;
+      mask = '0;
+      foreach (status_log[index]) begin
+        if (status_log[index].edge_index >= first_edge && status_log[index].edge_index < last_edge_excluded) begin
+          mask |= status_log[index].mask;
+        end
+      end
+      return mask;
+    endfunction
+
+    // Status that a read on one edge returns after a clear on an earlier edge
+    function logic [31:0] status_after_clear(longint clear_edge, logic [31:0] mask, longint read_edge);
+      clear_edge = access_edge(clear_edge);
+      read_edge = access_edge(read_edge);
+      if (read_edge <= clear_edge) begin
+        return status_before(read_edge);
+      end
+      return (status_before(read_edge) & ~mask) | (status_sets_between(clear_edge, read_edge) & mask);
+    endfunction
+
+    // Clear on an edge. A bit set on that same edge stays set, and so does
+    // every bit set on a later edge already clocked.
+    function void clear_status(longint edge_index, logic [31:0] mask);
+      logic [31:0] later;
+      edge_index = access_edge(edge_index);
+      later = '0;
+      foreach (status_log[index]) begin
+        if (status_log[index].edge_index > edge_index) begin
+          status_log[index].previous = (status_log[index].previous & ~mask) | (later & mask);
+        end
+        if (status_log[index].edge_index >= edge_index) begin
+          later |= status_log[index].mask;
+        end
+      end
+      sat_status = (sat_status & ~mask) | (later & mask);
+    endfunction
+
+    // Register access, with its response. The edge places a SAT_STATUS
+    // access; other registers take the access as made now.
     function void access(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] write_data,
-                         output bit error, output logic [31:0] read_data);
+                         output bit error, output logic [31:0] read_data, input longint edge_index = -1);
       int channel;
       error = 0;
       read_data = '0;
@@ -584,6 +714,13 @@
             read_data = {16'd0, arm_time[47:32]};
           end
         end
+        12'h030: begin
+          if (write) begin
+            clear_status(edge_index, write_data);
+          end else begin
+            read_data = status_before(edge_index);
+          end
+        end
         default: begin
           error = 1;
         end
diff -ruN a/rtl/rsmp.sv b/rtl/rsmp.sv
--- a/rtl/rsmp.sv
+++ b/rtl/rsmp.sv
@@ -342,6 +342,8 @@
   end
 
   // Output lanes
+  logic [1:0] dout_saturated;
+
   rsmp_output #(
     .TAPS (TAPS)
   ) u_output (
@@ -360,7 +362,8 @@
     .dout_i0      (dout_i0),
     .dout_q0      (dout_q0),
     .dout_i1      (dout_i1),
-    .dout_q1      (dout_q1)
+    .dout_q1      (dout_q1),
+    .dout_saturated (dout_saturated)
   );
 
   // Timing bus
@@ -423,7 +426,10 @@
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
diff -ruN a/rtl/rsmp_ahb_slave.sv b/rtl/rsmp_ahb_slave.sv
--- a/rtl/rsmp_ahb_slave.sv
+++ b/rtl/rsmp_ahb_slave.sv
@@ -68,7 +68,7 @@
   // Decode the address phase
   assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE || state == DONE || state == ERROR_LAST);
 
-  assign control_block = ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:4] != 2'b11;
+  assign control_block = ahb_haddr[11:6] == 6'd0 && (ahb_haddr[5:4] != 2'b11 || ahb_haddr[3:2] == 2'b00);
   assign rate_pending  = ahb_haddr[11:7] == 5'b00010;
   assign rate_active   = ahb_haddr[11:7] == 5'b00100;
 
diff -ruN a/rtl/rsmp_output.sv b/rtl/rsmp_output.sv
--- a/rtl/rsmp_output.sv
+++ b/rtl/rsmp_output.sv
@@ -18,7 +18,8 @@
   output logic [15:0]           dout_i0,
   output logic [15:0]           dout_q0,
   output logic [15:0]           dout_i1,
-  output logic [15:0]           dout_q1
+  output logic [15:0]           dout_q1,
+  output logic [1:0]            dout_saturated
 );
 
   logic                  delayed_valid;
@@ -45,6 +46,7 @@
   logic [1:0][1:0][15:0] lane_result;
   logic [1:0]            select_clk;
   logic [1:0]            product_clk;
+  logic [1:0][1:0]       lane_overflow;
 
   // Delay the side-band to meet the closed sums of edge 9
   rsmp_clock_gate u_delayed_clock_gate (
@@ -168,6 +170,7 @@
       assign overflow = scaled[18:15] != 4'b0000 && scaled[18:15] != 4'b1111;
       assign limit = scaled[18] ? 16'h8000 : 16'h7fff;
       assign lane_result[lane][component] = overflow ? limit : scaled[15:0];
+      assign lane_overflow[lane][component] = overflow;
     end
   end
 
@@ -202,4 +205,15 @@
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
diff -ruN a/rtl/rsmp_regs.sv b/rtl/rsmp_regs.sv
--- a/rtl/rsmp_regs.sv
+++ b/rtl/rsmp_regs.sv
@@ -29,7 +29,10 @@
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
@@ -49,6 +52,7 @@
   logic        select_arm_time_high;
   logic        select_rate_pending;
   logic        select_rate_active;
+  logic        select_sat_status;
   logic        access_read;
   logic [4:0]  channel;
   logic [31:0] caps;
@@ -60,6 +64,9 @@
   logic        arm_time_high_enable;
   logic        arm_time_low_clk;
   logic        arm_time_high_clk;
+  logic [31:0] sat_set;
+  logic [31:0] sat_clear;
+  logic [31:0] sat_status;
 
   // Decode the word address
   assign select_id             = access_address == 8'h00;
@@ -74,6 +81,7 @@
   assign select_sync_time_high = access_address == 8'h09;
   assign select_arm_time_low   = access_address == 8'h0A;
   assign select_arm_time_high  = access_address == 8'h0B;
+  assign select_sat_status     = access_address == 8'h0C;
   assign select_rate_pending   = access_address[7:5] == 3'b010;
   assign select_rate_active    = access_address[7:5] == 3'b100;
 
@@ -147,6 +155,22 @@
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
@@ -163,6 +187,7 @@
                           | ({32{select_arm_time_low}} & arm_time_low)
                           | ({32{select_arm_time_high}} & {16'd0, arm_time_high})
                           | ({32{select_rate_pending}} & rate_pending[channel])
-                          | ({32{select_rate_active}} & rate_active[channel]);
+                          | ({32{select_rate_active}} & rate_active[channel])
+                          | ({32{select_sat_status}} & sat_status);
 
 endmodule
diff -ruN a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [11:0] ADDRESS_SYNC_TIME_HI = 12'h024;
   localparam logic [11:0] ADDRESS_ARM_TIME_LO = 12'h028;
   localparam logic [11:0] ADDRESS_ARM_TIME_HI = 12'h02C;
+  localparam logic [11:0] ADDRESS_SAT_STATUS = 12'h030;
   localparam logic [11:0] ADDRESS_RATE_PENDING = 12'h100;
   localparam logic [11:0] ADDRESS_RATE_ACTIVE = 12'h200;
 
@@ -191,8 +192,18 @@
   endtask
 
   // Traffic settings, changed by the tests
-  typedef enum int {TRAFFIC_IDLE, TRAFFIC_MIX, TRAFFIC_ROTATE, TRAFFIC_SPARSE} traffic_t;
-  typedef enum int {SAMPLES_RANDOM, SAMPLES_FULL_SCALE, SAMPLES_TONE} sample_kind_t;
+  typedef enum int {TRAFFIC_IDLE, TRAFFIC_MIX, TRAFFIC_ROTATE, TRAFFIC_SPARSE, TRAFFIC_SCRIPT} traffic_t;
+  typedef enum int {SAMPLES_RANDOM, SAMPLES_FULL_SCALE, SAMPLES_TONE, SAMPLES_SMALL} sample_kind_t;
+
+  // Slot of a scripted sequence, with the edge that samples it
+  typedef struct {
+    longint edge_index;
+    int     tag;
+    int     i0;
+    int     q0;
+    int     i1;
+    int     q1;
+  } scripted_slot_t;
 
   traffic_t     traffic_mode = TRAFFIC_IDLE;
   sample_kind_t sample_kind = SAMPLES_RANDOM;
@@ -209,6 +220,8 @@
   real          tone_amplitude [CHANNELS];
   longint       sample_count [CHANNELS];
   longint       strobe_edges [$];
+  scripted_slot_t script [$];
+  scripted_slot_t scripted;
 
   function automatic int pick_channel();
     return traffic_channels[random_below(traffic_channels.size())];
@@ -244,6 +257,17 @@
         segment_position++;
         segment_left--;
       end
+      TRAFFIC_SCRIPT: begin
+        if (script.size() > 0 && script[0].edge_index < edge_count + 1) begin
+          fail($sformatf("scripted slot for edge %0d was scheduled too late", script[0].edge_index));
+          void'(script.pop_front());
+        end
+        if (script.size() > 0 && script[0].edge_index == edge_count + 1) begin
+          scripted = script.pop_front();
+          valid = 1;
+          tag = scripted.tag;
+        end
+      end
       TRAFFIC_ROTATE, TRAFFIC_SPARSE: begin
         gap_position++;
         if (gap_position >= traffic_gap) begin
@@ -282,6 +306,10 @@
         i = int'(tone_amplitude[channel] * $cos(angle));
         q = int'(tone_amplitude[channel] * $sin(angle));
       end
+      SAMPLES_SMALL: begin
+        i = signed16(random_word()) / 16;
+        q = signed16(random_word()) / 16;
+      end
       default: begin
         i = signed16(random_word());
         q = signed16(random_word());
@@ -302,6 +330,7 @@
   int        outputs_checked = 0;
   int        latency_min = 1 << 30;
   int        latency_max = -1;
+  int        lane_outputs [2][2];
   bit        measure_gain = 0;
   int        gain_skip = 24;
   int        gain_seen [CHANNELS];
@@ -319,6 +348,16 @@
   bit          sampled_strobe = 0;
   logic [47:0] sampled_time = '0;
 
+  // SAT_STATUS write whose clear edge waits for the next read, because its
+  // window holds a set of a bit that it clears
+  bit          status_write_open = 0;
+  logic [31:0] status_write_mask = '0;
+  longint      status_write_first = 0;
+  longint      status_write_last = 0;
+  longint      status_floor_edge = 0;
+  int          status_writes_met = 0;
+  int          status_reads_met = 0;
+
   // Sample domain reset as seen at the pin
   bit     reset_window = 0;
   longint reset_entry_edge = -100;
@@ -344,6 +383,8 @@
         reset_window = 1;
         reset_entry_edge = edge_count;
         model.enter_reset();
+        status_write_open = 0;
+        status_floor_edge = 0;
       end
       if (srst_n && reset_window && reset_exit_edge < reset_entry_edge) begin
         reset_exit_edge = edge_count;
@@ -369,6 +410,9 @@
         end
         expected_total++;
         expected.push_back(item);
+        for (int lane = 0; lane < model.closed_count; lane++) begin
+          lane_outputs[model.closed[lane].lane][model.closed[lane].saturated]++;
+        end
       end
 
       if (window_open) begin
@@ -470,7 +514,12 @@
       next_slot(valid, tag);
       next_valid = valid;
       next_tag = tag;
-      if (valid) begin
+      if (valid && traffic_mode == TRAFFIC_SCRIPT) begin
+        next_i0 = scripted.i0;
+        next_q0 = scripted.q0;
+        next_i1 = scripted.i1;
+        next_q1 = scripted.q1;
+      end else if (valid) begin
         next_sample(tag, next_i0, next_q0);
         next_sample(tag, next_i1, next_q1);
       end else begin
@@ -523,6 +572,8 @@
     logic [31:0] read_data;
     int          waits;
     bit          done;
+    longint      first_edge;
+    longint      last_edge;
   } transfer_t;
 
   transfer_t transfers [$];
@@ -542,6 +593,8 @@
     item.read_data = '0;
     item.waits = 0;
     item.done = 0;
+    item.first_edge = -1;
+    item.last_edge = -1;
     return item;
   endfunction
 
@@ -579,6 +632,9 @@
     aborted = 0;
     while (address_index < transfers.size() || data_index >= 0) begin
       if (address_index < transfers.size()) begin
+        if (transfers[address_index].first_edge < 0) begin
+          transfers[address_index].first_edge = edge_count;
+        end
         ahb_hsel = transfers[address_index].select;
         ahb_haddr = transfers[address_index].address;
         ahb_htrans = transfers[address_index].trans;
@@ -618,6 +674,7 @@
           end
           transfers[data_index].error = response;
           transfers[data_index].read_data = ahb_hrdata;
+          transfers[data_index].last_edge = edge_count;
           transfers[data_index].done = 1;
           transfers_completed++;
           first_error_cycle = 0;
@@ -644,6 +701,88 @@
     drive_idle();
   endtask
 
+  // A read acts after the edge counted at its address phase, and after the
+  // previous SAT_STATUS write, up to the edge counted at its response
+  function automatic void status_access(transfer_t item, output bit error, output logic [31:0] read_data);
+    logic [31:0] candidate;
+    logic [31:0] first_candidate;
+    longint clear_edge;
+    longint lowest_edge;
+    bit matched;
+    bit several;
+    model.access(ADDRESS_SAT_STATUS, 0, item.size, '0, error, read_data);
+    if (error) begin
+      return;
+    end
+    lowest_edge = (item.first_edge < status_floor_edge) ? status_floor_edge + 1 : item.first_edge + 1;
+    lowest_edge = (lowest_edge > item.last_edge) ? item.last_edge : lowest_edge;
+
+    // Write: clear now if the edge does not matter, else wait for a read
+    if (item.write) begin
+      read_data = '0;
+      if (status_write_open) begin
+        fail("two SAT_STATUS writes met a set with no read between them");
+        model.clear_status(status_write_last, status_write_mask);
+        status_write_open = 0;
+      end
+      if ((model.status_sets_between(lowest_edge, item.last_edge) & item.write_data) == 0) begin
+        model.clear_status(item.last_edge, item.write_data);
+      end else begin
+        status_write_open = 1;
+        status_write_mask = item.write_data;
+        status_write_first = lowest_edge;
+        status_write_last = item.last_edge;
+        status_writes_met++;
+      end
+      status_floor_edge = item.last_edge;
+      return;
+    end
+
+    // Read: accept the value of any edge in the window
+    matched = 0;
+    several = 0;
+    clear_edge = status_write_last;
+    read_data = status_write_open ? model.status_after_clear(status_write_last, status_write_mask, item.last_edge)
+                                  : model.status_before(item.last_edge);
+    first_candidate = read_data;
+    for (longint read_edge = lowest_edge; read_edge <= item.last_edge; read_edge++) begin
+      if (!status_write_open) begin
+        candidate = model.status_before(read_edge);
+        several |= (candidate != first_candidate);
+        if (!matched && candidate == item.read_data) begin
+          matched = 1;
+          read_data = candidate;
+        end
+      end else begin
+        for (longint write_edge = status_write_first; write_edge <= status_write_last && write_edge < read_edge;
+             write_edge++) begin
+          candidate = model.status_after_clear(write_edge, status_write_mask, read_edge);
+          several |= (candidate != first_candidate);
+          if (!matched && candidate == item.read_data) begin
+            matched = 1;
+            read_data = candidate;
+            clear_edge = write_edge;
+          end
+        end
+      end
+    end
+    if (several) begin
+      status_reads_met++;
+    end
+    if (status_write_open) begin
+      model.clear_status(clear_edge, status_write_mask);
+      status_write_open = 0;
+    end
+  endfunction
+
+  function automatic void model_access(transfer_t item, output bit error, output logic [31:0] read_data);
+    if (item.address == ADDRESS_SAT_STATUS) begin
+      status_access(item, error, read_data);
+    end else begin
+      model.access(item.address, item.write, item.size, item.write_data, error, read_data);
+    end
+  endfunction
+
   // Check the finished transfers against the model, in bus order
   function automatic void ahb_compare();
     bit error;
@@ -657,8 +796,7 @@
                          transfers[index].error));
         end
       end else begin
-        model.access(transfers[index].address, transfers[index].write, transfers[index].size,
-                     transfers[index].write_data, error, read_data);
+        model_access(transfers[index], error, read_data);
         if (transfers[index].error != error) begin
           fail($sformatf("%s %h size %0d: response %s, expected %s", transfers[index].write ? "write" : "read",
                          transfers[index].address, transfers[index].size, transfers[index].error ? "ERROR" : "OKAY",
@@ -863,6 +1001,7 @@
     check_register(ADDRESS_SYNC_TIME_HI);
     check_register(ADDRESS_ARM_TIME_LO);
     check_register(ADDRESS_ARM_TIME_HI);
+    check_register(ADDRESS_SAT_STATUS);
     for (int channel = 0; channel < CHANNELS; channel += 7) begin
       check_register(ADDRESS_RATE_PENDING + 12'(4 * channel));
       check_register(ADDRESS_RATE_ACTIVE + 12'(4 * channel));
@@ -1006,8 +1145,11 @@
 
     note("full-scale squares, mixed schedule");
     traffic_mode = TRAFFIC_MIX;
-    wait_edges(2000);
+    wait_edges(1000);
+    check_register(ADDRESS_SAT_STATUS);
+    wait_edges(1000);
     drain();
+    check_register(ADDRESS_SAT_STATUS);
 
     if (model.saturated_high == 0 || model.saturated_low == 0) begin
       fail($sformatf("saturation not reached: %0d high, %0d low", model.saturated_high, model.saturated_low));
@@ -1279,9 +1421,9 @@
 
   // Error responses, zero-wait IDLE and BUSY, and SYNC_TIME across a wrap
   task automatic test_errors();
-    logic [11:0] unmapped [10];
+    logic [11:0] unmapped [11];
     logic [11:0] read_only [8];
-    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
+    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
     read_only = '{ADDRESS_ID, ADDRESS_CAPS, ADDRESS_ENABLE_ACTIVE, ADDRESS_EVENT_COUNT, ADDRESS_SYNC_TIME_LO,
                   ADDRESS_SYNC_TIME_HI, ADDRESS_RATE_ACTIVE, ADDRESS_RATE_ACTIVE + 12'h07C};
     start_up();
@@ -1588,7 +1730,523 @@
     drain();
   endtask
 
+  // Slots of one channel that a test feeds as a block
+  typedef struct {
+    int i0;
+    int q0;
+    int i1;
+    int q1;
+  } slot_samples_t;
+
+  typedef struct {
+    int slot_index;
+    int lane;
+    int i;
+    int q;
+    bit saturated;
+  } planned_output_t;
+
+  typedef struct {
+    int            tag;
+    slot_samples_t slots [$];
+    int            clip_slot;
+  } burst_t;
+
+  // Lane, component and sign that a burst aims at on one channel
+  typedef struct {
+    int channel;
+    int lane;
+    bit quadrature;
+    int sign;
+  } status_case_t;
+
+  localparam int BURST_SLOTS = 5;
+  localparam int TAIL_SLOTS = TAPS + 3;
+  localparam int PLAN_TRIES = 400;
+  localparam int SMALL_AMPLITUDE = 1000;
+
+  rsmp_model trial;
+
+  // Feed slots to a copy of one channel of the model and list the outputs
+  function automatic void try_slots(int channel, slot_samples_t slots [$], output planned_output_t outputs [$]);
+    planned_output_t output_item;
+    if (trial == null) begin
+      trial = new(TAPS);
+    end
+    trial.adopt_channel(model, channel);
+    trial.bank_i[channel] = model.bank_i[channel];
+    trial.bank_q[channel] = model.bank_q[channel];
+    trial.exact_i[channel] = model.exact_i[channel];
+    trial.exact_q[channel] = model.exact_q[channel];
+    outputs.delete();
+    foreach (slots[index]) begin
+      trial.slot(channel, slots[index].i0, slots[index].q0, slots[index].i1, slots[index].q1);
+      for (int lane = 0; lane < trial.closed_count; lane++) begin
+        output_item.slot_index = index;
+        output_item.lane = trial.closed[lane].lane;
+        output_item.i = trial.closed[lane].i;
+        output_item.q = trial.closed[lane].q;
+        output_item.saturated = trial.closed[lane].saturated;
+        outputs.push_back(output_item);
+      end
+    end
+  endfunction
+
+  function automatic int small_value();
+    return random_below(2 * SMALL_AMPLITUDE + 1) - SMALL_AMPLITUDE;
+  endfunction
+
+  // Scale a pattern of weights (in halves) to an amplitude on one component
+  function automatic void shape_slots(int weights [], int amplitude, bit quadrature, int others [],
+                                      output slot_samples_t slots [$]);
+    slot_samples_t item;
+    int burst_value [2];
+    slots.delete();
+    for (int index = 0; index < BURST_SLOTS + TAIL_SLOTS; index++) begin
+      for (int sample = 0; sample < 2; sample++) begin
+        burst_value[sample] = (index < BURST_SLOTS) ? weights[2 * index + sample] * amplitude / 2
+                                                    : others[4 * index + 2 * sample + 1];
+      end
+      item.i0 = quadrature ? others[4 * index] : burst_value[0];
+      item.q0 = quadrature ? burst_value[0] : others[4 * index];
+      item.i1 = quadrature ? others[4 * index + 2] : burst_value[1];
+      item.q1 = quadrature ? burst_value[1] : others[4 * index + 2];
+      slots.push_back(item);
+    end
+  endfunction
+
+  function automatic int count_saturated(planned_output_t outputs [$]);
+    int count;
+    count = 0;
+    foreach (outputs[index]) begin
+      count += int'(outputs[index].saturated);
+    end
+    return count;
+  endfunction
+
+  // Plan a burst on one channel. Kinds: 0 one output clips on the given lane,
+  // component and sign; 1 an output lands exactly on the limit and none
+  // clips; 2 both lanes of one slot clip and nothing else.
+  function automatic bit plan_burst(int kind, int channel, int lane, bit quadrature, int sign, output burst_t burst);
+    int weights [];
+    int others [];
+    int low;
+    int high;
+    int middle;
+    int limit;
+    int value;
+    int clipped_slot;
+    planned_output_t outputs [$];
+    slot_samples_t slots [$];
+    weights = new[2 * BURST_SLOTS];
+    others = new[4 * (BURST_SLOTS + TAIL_SLOTS)];
+    limit = (sign > 0) ? 32767 : -32768;
+    burst.tag = channel;
+    burst.clip_slot = -1;
+    for (int attempt = 0; attempt < PLAN_TRIES; attempt++) begin
+      foreach (weights[index]) begin
+        weights[index] = (random_below(4) == 0) ? 1 - 2 * random_below(2) : 2 - 4 * random_below(2);
+      end
+      foreach (others[index]) begin
+        others[index] = small_value();
+      end
+
+      // Find the smallest amplitude at which an output clips
+      shape_slots(weights, 32767, quadrature, others, slots);
+      try_slots(channel, slots, outputs);
+      if (count_saturated(outputs) == 0) begin
+        continue;
+      end
+      low = 0;
+      high = 32767;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        shape_slots(weights, middle, quadrature, others, slots);
+        try_slots(channel, slots, outputs);
+        if (count_saturated(outputs) > 0) begin
+          high = middle;
+        end else begin
+          low = middle;
+        end
+      end
+
+      case (kind)
+        0: begin
+          shape_slots(weights, high, quadrature, others, slots);
+          try_slots(channel, slots, outputs);
+          if (count_saturated(outputs) == 1) begin
+            foreach (outputs[index]) begin
+              value = quadrature ? outputs[index].q : outputs[index].i;
+              if (outputs[index].saturated && outputs[index].lane == lane && value == limit) begin
+                burst.slots = slots;
+                burst.clip_slot = outputs[index].slot_index;
+                return 1;
+              end
+            end
+          end
+        end
+        1: begin
+          for (int amplitude = low; amplitude > low - 4; amplitude--) begin
+            shape_slots(weights, amplitude, quadrature, others, slots);
+            try_slots(channel, slots, outputs);
+            if (count_saturated(outputs) == 0) begin
+              foreach (outputs[index]) begin
+                value = quadrature ? outputs[index].q : outputs[index].i;
+                if (outputs[index].lane == lane && value == limit) begin
+                  burst.slots = slots;
+                  return 1;
+                end
+              end
+            end
+          end
+        end
+        default: begin
+          for (int amplitude = high; amplitude <= 32767 && amplitude < high + 600; amplitude += 2) begin
+            shape_slots(weights, amplitude, quadrature, others, slots);
+            try_slots(channel, slots, outputs);
+            if (count_saturated(outputs) > 2) begin
+              break;
+            end
+            if (count_saturated(outputs) == 2) begin
+              clipped_slot = -1;
+              foreach (outputs[index]) begin
+                if (outputs[index].saturated) begin
+                  clipped_slot = (clipped_slot < 0 || clipped_slot == outputs[index].slot_index)
+                                 ? outputs[index].slot_index : -2;
+                end
+              end
+              if (clipped_slot >= 0) begin
+                burst.slots = slots;
+                burst.clip_slot = clipped_slot;
+                return 1;
+              end
+              break;
+            end
+          end
+        end
+      endcase
+    end
+    fail($sformatf("no burst of kind %0d found for channel %0d", kind, channel));
+    return 0;
+  endfunction
+
+  // Queue a burst from one edge on, every given number of edges
+  function automatic void queue_burst(burst_t burst, longint first_edge, int spacing = 1);
+    scripted_slot_t entry;
+    foreach (burst.slots[index]) begin
+      entry.edge_index = first_edge + longint'(spacing * index);
+      entry.tag = burst.tag;
+      entry.i0 = burst.slots[index].i0;
+      entry.q0 = burst.slots[index].q0;
+      entry.i1 = burst.slots[index].i1;
+      entry.q1 = burst.slots[index].q1;
+      script.push_back(entry);
+    end
+    script.sort() with (item.edge_index);
+  endfunction
+
+  // Run a burst and wait until its last status set has acted
+  task automatic run_burst(burst_t burst);
+    longint first_edge;
+    first_edge = edge_count + 3;
+    queue_burst(burst, first_edge);
+    wait_until_edge(first_edge + burst.slots.size() + STATUS_LATENCY + 1);
+  endtask
+
+  task automatic expect_status(logic [31:0] expected_status, string what);
+    check_register(ADDRESS_SAT_STATUS);
+    if (model.sat_status != expected_status) begin
+      fail($sformatf("%s: the model holds SAT_STATUS %h, the test built %h", what, model.sat_status,
+                     expected_status));
+    end
+  endtask
+
+  // SAT_STATUS: set by saturated outputs, held, cleared by W1C and by srst_n
+  task automatic test_status();
+    status_case_t clips [8];
+    status_case_t limits [8];
+    logic [31:0] rates [CHANNELS];
+    logic [31:0] built;
+    logic [31:0] value;
+    burst_t burst;
+    burst_t partner;
+    longint set_edge;
+    longint slot_edge;
+    longint partner_edge;
+    int outcomes [2];
+    int sets_inside;
+    bit error;
+    clips = '{'{21, 0, 0, 1}, '{10, 0, 0, -1}, '{3, 0, 1, 1}, '{28, 0, 1, -1},
+              '{22, 1, 0, 1}, '{9, 1, 0, -1}, '{12, 1, 1, 1}, '{17, 1, 1, -1}};
+    limits = '{'{0, 0, 0, 1}, '{1, 0, 0, -1}, '{2, 0, 1, 1}, '{4, 0, 1, -1},
+               '{6, 1, 0, 1}, '{7, 1, 0, -1}, '{8, 1, 1, 1}, '{11, 1, 1, -1}};
+    foreach (rates[channel]) begin
+      rates[channel] = random_rate();
+    end
+    rates[0] = 32'h8000_0000;
+    rates[1] = 32'hC000_0000;
+    rates[2] = 32'hFFFF_FFFF;
+    rates[3] = 32'hFFFF_FFFF;
+    rates[4] = 32'h8000_0000;
+    rates[6] = 32'hFFFF_FFFF;
+    rates[7] = RATE_099;
+    rates[8] = 32'hFFFF_FFFF;
+    rates[9] = RATE_099;
+    rates[10] = 32'hE000_0000;
+    rates[11] = 32'hF000_0000;
+    rates[12] = 32'hF000_0000;
+    rates[14] = 32'hC000_0000;
+    rates[15] = 32'hC000_0000;
+    rates[16] = 32'h8000_0000;
+    rates[17] = 32'hFFFF_FFFF;
+    rates[18] = 32'hFFFF_FFFF;
+    rates[19] = 32'hFFFF_FFFF;
+    rates[21] = 32'h8000_0000;
+    rates[22] = 32'hFFFF_FFFF;
+    rates[28] = 32'hA000_0000;
+    rates[31] = 32'hFFFF_FFFF;
+    start_up();
+
+    note("SAT_STATUS at 0x030 answers OKAY and reads zero after reset");
+    check_register(ADDRESS_SAT_STATUS);
+    if (transfers[0].error) begin
+      fail("read of 0x030 answered with ERROR");
+    end
+    write_register(ADDRESS_SAT_STATUS, 32'hFFFF_FFFF);
+    if (transfers[0].error) begin
+      fail("write of 0x030 answered with ERROR");
+    end
+    check_register(ADDRESS_SAT_STATUS);
+    ahb_access(ADDRESS_SAT_STATUS, 0, '0, 3'b001);
+
+    foreach (rates[channel]) begin
+      set_rate(channel, rates[channel]);
+    end
+    write_register(ADDRESS_ENABLE_PENDING, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ARM, 32'hFFFF_FFFF);
+    sync_now();
+
+    note("small samples on every channel leave SAT_STATUS clear");
+    use_channels(0, 31);
+    sample_kind = SAMPLES_SMALL;
+    traffic_gap = 1;
+    traffic_mode = TRAFFIC_MIX;
+    wait_edges(1200);
+    drain();
+    expect_status('0, "small samples");
+    if (lane_outputs[0][0] == 0 || lane_outputs[1][0] == 0) begin
+      fail("small samples gave no output on one lane");
+    end
+
+    // Keep the model's copies exact: no slot between a plan and its burst
+    traffic_mode = TRAFFIC_SCRIPT;
+    wait_edges(2);
+
+    note("one output clips, for each lane, component and sign");
+    built = '0;
+    foreach (clips[index]) begin
+      if (plan_burst(0, clips[index].channel, clips[index].lane, clips[index].quadrature, clips[index].sign,
+                     burst)) begin
+        note($sformatf("channel %0d: lane %0d %s clips %0s, slot %0d of the burst", clips[index].channel,
+                       clips[index].lane, clips[index].quadrature ? "Q" : "I", (clips[index].sign > 0) ? "high" : "low",
+                       burst.clip_slot));
+        run_burst(burst);
+        built[clips[index].channel] = 1;
+        expect_status(built, "one clipped output");
+      end
+    end
+
+    note("outputs exactly on 32767 or -32768 set nothing");
+    foreach (limits[index]) begin
+      int limit_count;
+      limit_count = model.limit_high + model.limit_low;
+      if (plan_burst(1, limits[index].channel, limits[index].lane, limits[index].quadrature, limits[index].sign,
+                     burst)) begin
+        run_burst(burst);
+        if (model.limit_high + model.limit_low == limit_count) begin
+          fail($sformatf("channel %0d reached no limit", limits[index].channel));
+        end
+        expect_status(built, "output on the limit");
+      end
+    end
+
+    note("bits hold across outputs that do not clip");
+    traffic_mode = TRAFFIC_MIX;
+    wait_edges(600);
+    drain();
+    expect_status(built, "after small samples");
+
+    note("writes to other registers leave SAT_STATUS alone");
+    write_register(ADDRESS_CTRL, 32'hFFFF_FE00);
+    write_register(ADDRESS_ARM_TIME_LO, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ARM_TIME_HI, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ENABLE_PENDING, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ARM, 32'hFFFF_FFFF);
+    write_register(ADDRESS_DISARM, 32'hFFFF_FFFF);
+    set_rate(30, 32'hFFFF_FFFF);
+    expect_status(built, "after other writes");
+    write_register(ADDRESS_ARM_TIME_LO, 32'h0000_0000);
+    write_register(ADDRESS_ARM_TIME_HI, 32'h0000_0000);
+
+    note("a write of 0 clears nothing");
+    write_register(ADDRESS_SAT_STATUS, 32'h0000_0000);
+    expect_status(built, "after a write of 0");
+    write_register(ADDRESS_SAT_STATUS, ~built);
+    expect_status(built, "after a write of 1 to the clear bits");
+
+    note("a write of 1 clears only the bits written");
+    write_register(ADDRESS_SAT_STATUS, 32'h1 << 22);
+    built[22] = 0;
+    expect_status(built, "after clearing bit 22");
+    write_register(ADDRESS_SAT_STATUS, (32'h1 << 21) | (32'h1 << 10) | (32'h1 << 17));
+    built[21] = 0;
+    built[10] = 0;
+    built[17] = 0;
+    expect_status(built, "after clearing bits 10, 17 and 21");
+    check_all_registers();
+
+    note("the handler writes back the value that it read");
+    raw_read(ADDRESS_SAT_STATUS, value, error);
+    write_register(ADDRESS_SAT_STATUS, value);
+    built = '0;
+    expect_status(built, "after the handler");
+
+    traffic_mode = TRAFFIC_SCRIPT;
+    wait_edges(2);
+    note("both lanes of one slot clip on channel 31");
+    if (plan_burst(2, 31, 0, random_below(2), 1, burst)) begin
+      run_burst(burst);
+      built[31] = 1;
+      expect_status(built, "both lanes");
+    end
+
+    note("channels 14 and 15 clip on consecutive edges");
+    if (plan_burst(0, 14, 0, 0, 1, burst) && plan_burst(0, 15, 1, 1, -1, partner)) begin
+      slot_edge = edge_count + 4 + 2 * (burst.clip_slot + partner.clip_slot);
+      queue_burst(burst, slot_edge - 2 * burst.clip_slot, 2);
+      queue_burst(partner, slot_edge + 1 - 2 * partner.clip_slot, 2);
+      wait_until_edge(slot_edge + 2 * (BURST_SLOTS + TAIL_SLOTS) + STATUS_LATENCY + 2);
+      built[14] = 1;
+      built[15] = 1;
+      expect_status(built, "consecutive edges");
+      partner_edge = 0;
+      foreach (model.status_log[index]) begin
+        if (model.status_log[index].mask == (32'h1 << 15)) begin
+          partner_edge = model.status_log[index].edge_index;
+        end
+      end
+      if (partner_edge != slot_edge + STATUS_LATENCY + 1) begin
+        fail($sformatf("channel 15 set on edge %0d, planned %0d", partner_edge, slot_edge + STATUS_LATENCY + 1));
+      end
+    end
+    write_register(ADDRESS_SAT_STATUS, 32'hFFFF_FFFF);
+    built = '0;
+    expect_status(built, "after clearing every bit");
+
+    note("a W1C write of bit 16 swept across the edge that sets it");
+    outcomes = '{0, 0};
+    sets_inside = 0;
+    for (int lead = -6; lead <= 44; lead += 2) begin
+      if (!plan_burst(0, 16, 0, random_below(2), 1 - 2 * random_below(2), burst)) begin
+        break;
+      end
+      set_edge = edge_count + 60 + burst.clip_slot + STATUS_LATENCY;
+      queue_burst(burst, set_edge - STATUS_LATENCY - burst.clip_slot);
+      wait_until_edge(set_edge - lead);
+      write_register(ADDRESS_SAT_STATUS, 32'h1 << 16);
+      if (set_edge > transfers[0].first_edge && set_edge <= transfers[0].last_edge) begin
+        sets_inside++;
+      end
+      wait_until_edge(set_edge + 2);
+      check_register(ADDRESS_SAT_STATUS);
+      outcomes[model.sat_status[16]]++;
+      wait_until_edge(set_edge - STATUS_LATENCY - burst.clip_slot + burst.slots.size() + STATUS_LATENCY + 1);
+      if (model.sat_status[16]) begin
+        write_register(ADDRESS_SAT_STATUS, 32'h1 << 16);
+      end
+      expect_status('0, "after the write sweep");
+    end
+    note($sformatf("W1C sweep: bit ends set %0d times, clear %0d times, set inside the write %0d times",
+                   outcomes[1], outcomes[0], sets_inside));
+    if (outcomes[0] == 0 || outcomes[1] == 0) begin
+      fail("the W1C sweep did not cross the set edge");
+    end
+
+    note("a read of SAT_STATUS swept across the edge that sets bit 18");
+    outcomes = '{0, 0};
+    for (int lead = -6; lead <= 44; lead += 2) begin
+      if (!plan_burst(0, 18, random_below(2), random_below(2), 1 - 2 * random_below(2), burst)) begin
+        break;
+      end
+      set_edge = edge_count + 60 + burst.clip_slot + STATUS_LATENCY;
+      queue_burst(burst, set_edge - STATUS_LATENCY - burst.clip_slot);
+      wait_until_edge(set_edge - lead);
+      check_register(ADDRESS_SAT_STATUS);
+      outcomes[transfers[0].read_data[18]]++;
+      wait_until_edge(set_edge - STATUS_LATENCY - burst.clip_slot + burst.slots.size() + STATUS_LATENCY + 1);
+      expect_status(32'h1 << 18, "after the read sweep");
+      write_register(ADDRESS_SAT_STATUS, 32'h1 << 18);
+    end
+    note($sformatf("read sweep: bit 18 read set %0d times, clear %0d times", outcomes[1], outcomes[0]));
+    if (outcomes[0] == 0 || outcomes[1] == 0) begin
+      fail("the read sweep did not cross the set edge");
+    end
+
+    note("full-scale traffic, with reads and clears while bits are set");
+    use_channels(23, 27);
+    sample_kind = SAMPLES_FULL_SCALE;
+    traffic_mode = TRAFFIC_MIX;
+    for (int round = 0; round < 8; round++) begin
+      transfers.delete();
+      transfers.push_back(make_transfer(ADDRESS_SAT_STATUS, 0));
+      transfers.push_back(make_transfer(ADDRESS_SAT_STATUS, 1, (round % 2 == 0) ? 32'hFFFF_FFFF : random_word()));
+      transfers.push_back(make_transfer(ADDRESS_SAT_STATUS, 0));
+      transfers.push_back(make_transfer(ADDRESS_ENABLE_ACTIVE, 0));
+      transfers.push_back(make_transfer(ADDRESS_SAT_STATUS, 0));
+      ahb_go(1);
+      wait_edges(random_below(40));
+    end
+    note($sformatf("%0d writes and %0d reads met a set inside their transfer", status_writes_met, status_reads_met));
+
+    note("srst_n with bits set and a clipped output in flight");
+    traffic_mode = TRAFFIC_SCRIPT;
+    wait_edges(2);
+    if (plan_burst(0, 19, 1, 0, -1, burst)) begin
+      set_edge = edge_count + 10 + burst.clip_slot + STATUS_LATENCY;
+      queue_burst(burst, set_edge - STATUS_LATENCY - burst.clip_slot);
+      wait_until_edge(set_edge - 3);
+      assert_sample_reset();
+      repeat (10) @(posedge hclk);
+      check_register(ADDRESS_SAT_STATUS);
+      write_register(ADDRESS_SAT_STATUS, 32'hFFFF_FFFF);
+      release_sample_reset();
+      wait_reset_settled();
+      script.delete();
+      check_all_registers();
+    end
+
+    note("a clip after srst_n sets its bit again");
+    set_rate(20, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ENABLE_PENDING, 32'h0010_0000);
+    write_register(ADDRESS_ARM, 32'h0010_0000);
+    sync_now();
+    if (plan_burst(0, 20, 1, 1, 1, burst)) begin
+      run_burst(burst);
+      expect_status(32'h1 << 20, "after srst_n");
+    end
+    drain();
+
+    note($sformatf("outputs: lane 0 %0d clean and %0d clipped, lane 1 %0d clean and %0d clipped", lane_outputs[0][0],
+                   lane_outputs[0][1], lane_outputs[1][0], lane_outputs[1][1]));
+    if (lane_outputs[0][1] == 0 || lane_outputs[1][1] == 0) begin
+      fail("no clipped output on one lane");
+    end
+  endtask
+
   task automatic finish_run();
+    if (status_write_open) begin
+      fail("a SAT_STATUS write that met a set was never read back");
+    end
     if (model.invariant_errors != 0) begin
       fail($sformatf("model reports %0d broken invariants", model.invariant_errors));
     end
@@ -1619,6 +2277,7 @@
       gain_seen[channel] = 0;
       gain_power[channel] = 0.0;
     end
+    lane_outputs = '{'{0, 0}, '{0, 0}};
 
     // Start the time count so that its low word wraps at edge 3000 of the error run
     if (test_name == "errors") begin
@@ -1650,6 +2309,7 @@
       "errors": test_errors();
       "tone": test_tone();
       "meet": test_meet();
+      "status": test_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tests/xprop/rsmp_xprop_tb.sv b/tests/xprop/rsmp_xprop_tb.sv
--- a/tests/xprop/rsmp_xprop_tb.sv
+++ b/tests/xprop/rsmp_xprop_tb.sv
@@ -418,6 +418,7 @@
     end
     writable_register("ENABLE_PENDING", ENABLE_PENDING, '0, 32'h3C3C_C3C3);
     writable_register("ARM", ARM, '0, 32'h0F0F_F0F0);
+    writable_register("SAT_STATUS", 12'h030, '0, '0, 1'b0);
 
     $display("xprop: seed %0d, hclk offset %0.3f ns, both resets low", seed, hclk_offset);
 
