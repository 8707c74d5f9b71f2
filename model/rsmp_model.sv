// Galop-RSMP reference model

package rsmp_model_pkg;

  import rsmp_coeff_pkg::*;

  localparam int CHANNELS = 32;
  localparam int MAX_TAPS = 10;
  localparam int LATENCY = 12;
  localparam logic [31:0] ID_VALUE = 32'h5253_4D50;
  localparam logic [31:0] RATE_RESET = 32'h8000_0000;
  localparam longint SUM_MIN = -(64'sd1 <<< 22);
  localparam longint SUM_MAX = (64'sd1 <<< 22) - 1;

  typedef struct {
    int lane;
    int tag;
    int i;
    int q;
  } rsmp_sample_t;

  typedef struct {
    longint due_edge;
    bit     qualifies;
  } rsmp_event_t;

  class rsmp_model;

    int taps;
    int coeff [3][MAX_TAPS];

    // Channel state
    logic [31:0] rate_pending [CHANNELS];
    logic [31:0] rate_active [CHANNELS];
    bit          enable_pending [CHANNELS];
    bit          enable_active [CHANNELS];
    bit          armed [CHANNELS];
    bit          restart [CHANNELS];
    logic [31:0] phase [CHANNELS];
    int          pointer [CHANNELS];

    // Bank entries, 23-bit I and Q
    int bank_i [CHANNELS][MAX_TAPS];
    int bank_q [CHANNELS][MAX_TAPS];

    // Exact bin sums, kept beside the banks as a cross-check
    longint exact_i [CHANNELS][MAX_TAPS];
    longint exact_q [CHANNELS][MAX_TAPS];

    // Registers
    logic [3:0]  sync_delay;
    bit          arm_time_enable;
    logic [47:0] arm_time;
    logic [47:0] sync_time;
    logic [15:0] sync_time_hold;
    logic [15:0] event_count;
    bit          in_reset;
    rsmp_event_t events [$];

    // Outputs of the last slot
    int           closed_count;
    rsmp_sample_t closed [2];

    // Statistics and invariant failures
    int invariant_errors;
    int ties_positive;
    int ties_negative;
    int saturated_high;
    int saturated_low;
    int mu2_at_quarter;
    int slots_processed;
    int events_acted;
    int channels_loaded;

    function new(int taps_value = 8);
      taps = taps_value;
      invariant_errors = 0;
      ties_positive = 0;
      ties_negative = 0;
      saturated_high = 0;
      saturated_low = 0;
      mu2_at_quarter = 0;
      slots_processed = 0;
      events_acted = 0;
      channels_loaded = 0;
      closed_count = 0;
      load_coefficients();
      reset();
      in_reset = 0;
    endfunction

    // Report a broken invariant. Callers test the condition first, because
    // formatting the message on every call would dominate the run time.
    function void invariant_failed(string message);
      invariant_errors++;
      $display("MODEL INVARIANT: %s", message);
    endfunction

    // Load and check the coefficient table
    function void load_coefficients();
      if (taps < 6 || taps > MAX_TAPS) begin
        invariant_failed($sformatf("TAPS %0d outside 6 to 10", taps));
      end
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < MAX_TAPS; j++) begin
          coeff[k][j] = (j < taps) ? coeff_value(taps, k, j) : 0;
        end
      end
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < taps; j++) begin
          int mirrored;
          mirrored = (k == 1) ? -coeff[k][taps - 1 - j] : coeff[k][taps - 1 - j];
          if (coeff[k][j] != mirrored) begin
            invariant_failed($sformatf("C[%0d][%0d] breaks the branch symmetry", k, j));
          end
        end
      end
    endfunction

    // Return the sample domain to its reset values
    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        rate_pending[c] = RATE_RESET;
        rate_active[c] = RATE_RESET;
        enable_pending[c] = 0;
        enable_active[c] = 0;
        armed[c] = 0;
        restart[c] = 0;
        phase[c] = '0;
        pointer[c] = 0;
        for (int k = 0; k < MAX_TAPS; k++) begin
          bank_i[c][k] = 0;
          bank_q[c][k] = 0;
          exact_i[c][k] = 0;
          exact_q[c][k] = 0;
        end
      end
      sync_delay = '0;
      arm_time_enable = 0;
      arm_time = '0;
      sync_time = '0;
      sync_time_hold = '0;
      event_count = '0;
      events.delete();
    endfunction

    function void enter_reset();
      reset();
      in_reset = 1;
    endfunction

    function void leave_reset();
      in_reset = 0;
    endfunction

    function rsmp_model copy();
      rsmp_model other;
      other = new(taps);
      other.rate_pending = rate_pending;
      other.rate_active = rate_active;
      other.enable_pending = enable_pending;
      other.enable_active = enable_active;
      other.armed = armed;
      other.restart = restart;
      other.phase = phase;
      other.pointer = pointer;
      other.bank_i = bank_i;
      other.bank_q = bank_q;
      other.exact_i = exact_i;
      other.exact_q = exact_q;
      other.sync_delay = sync_delay;
      other.arm_time_enable = arm_time_enable;
      other.arm_time = arm_time;
      other.sync_time = sync_time;
      other.sync_time_hold = sync_time_hold;
      other.event_count = event_count;
      other.in_reset = in_reset;
      other.events = events;
      return other;
    endfunction

    // Take one channel's configuration and position from another model, once
    // a test has seen which of two legal orders the block chose
    function void adopt_channel(rsmp_model other, int channel);
      rate_pending[channel] = other.rate_pending[channel];
      rate_active[channel] = other.rate_active[channel];
      enable_pending[channel] = other.enable_pending[channel];
      enable_active[channel] = other.enable_active[channel];
      armed[channel] = other.armed[channel];
      restart[channel] = other.restart[channel];
      phase[channel] = other.phase[channel];
      pointer[channel] = other.pointer[channel];
    endfunction

    // Arithmetic helpers
    static function int wrap23(longint value);
      longint low;
      low = value & 64'h7F_FFFF;
      return int'((low >= 64'h40_0000) ? low - 64'h80_0000 : low);
    endfunction

    function int offset_of(logic [31:0] sample_phase);
      return int'(sample_phase[31:14]) - (1 << 17);
    endfunction

    // Compute d[j] of one component of one sample
    function void contributions(int x, int mu, output int d [MAX_TAPS]);
      longint mu2;
      longint v0;
      longint v1;
      longint v2;
      mu2 = (longint'(mu) * longint'(mu)) >>> 18;
      v0 = 4 * longint'(x);
      v1 = (longint'(x) * longint'(mu)) >>> 16;
      v2 = (longint'(x) * mu2) >>> 16;
      if (mu2 < 0 || mu2 > (1 << 16)) begin
        invariant_failed($sformatf("mu2 %0d out of range", mu2));
      end
      if (v1 < -(1 << 16) || v1 > (1 << 16)) begin
        invariant_failed($sformatf("v1 %0d out of range", v1));
      end
      if (v2 < -(1 << 15) || v2 >= (1 << 15)) begin
        invariant_failed($sformatf("v2 %0d out of range", v2));
      end
      if (mu2 == (1 << 16)) begin
        mu2_at_quarter++;
      end
      for (int j = 0; j < MAX_TAPS; j++) begin
        longint total;
        total = (longint'(coeff[0][j]) * v0 + longint'(coeff[1][j]) * v1 + longint'(coeff[2][j]) * v2) >>> D_SHIFT;
        if (total < SUM_MIN || total > SUM_MAX) begin
          invariant_failed($sformatf("d[%0d] = %0d leaves 23 bits", j, total));
        end
        d[j] = wrap23(total);
      end
    endfunction

    // Scale a closed sum by the rate, round and saturate
    function int scale(int sum, logic [31:0] rate);
      longint product;
      longint rounded;
      product = longint'(sum) * longint'(rate[31:14]);
      if ((product & 64'h3F_FFFF) == 64'h20_0000) begin
        if (product < 0) begin
          ties_negative++;
        end else begin
          ties_positive++;
        end
      end
      if (product < 0) begin
        rounded = (product + (64'sd1 <<< 21) - 1) >>> 22;
      end else begin
        rounded = (product + (64'sd1 <<< 21)) >>> 22;
      end
      if (rounded > 32767) begin
        saturated_high++;
        return 32767;
      end
      if (rounded < -32768) begin
        saturated_low++;
        return -32768;
      end
      return int'(rounded);
    endfunction

    // Register an accepted slot and return the bins that it closes
    function void slot(int tag, int i0, int q0, int i1, int q1);
      logic [32:0] sum0;
      logic [32:0] sum1;
      logic [31:0] p0;
      logic [31:0] p1;
      logic [31:0] rate;
      bit c0;
      bit c1;
      int b0;
      int b1;
      int d0_i [MAX_TAPS];
      int d0_q [MAX_TAPS];
      int d1_i [MAX_TAPS];
      int d1_q [MAX_TAPS];
      int closed_i [2];
      int closed_q [2];
      bit closes [2];
      longint close_exact_i [2];
      longint close_exact_q [2];
      int exact_closes;

      closed_count = 0;
      if (in_reset || !enable_active[tag]) begin
        return;
      end
      slots_processed++;

      // Phase, carries and pointers
      rate = rate_active[tag];
      p0 = phase[tag];
      sum0 = {1'b0, p0} + {1'b0, rate};
      c0 = sum0[32];
      p1 = sum0[31:0];
      sum1 = {1'b0, p1} + {1'b0, rate};
      c1 = sum1[32];
      b0 = pointer[tag];
      b1 = (b0 + int'(c0)) % taps;
      if (!c0 && !c1) begin
        invariant_failed("slot closes no bin");
      end
      phase[tag] = sum1[31:0];
      pointer[tag] = (b1 + int'(c1)) % taps;

      // Contributions of both samples
      contributions(i0, offset_of(p0), d0_i);
      contributions(q0, offset_of(p0), d0_q);
      contributions(i1, offset_of(p1), d1_i);
      contributions(q1, offset_of(p1), d1_q);

      // Drop open bins on a restart
      if (restart[tag]) begin
        restart[tag] = 0;
        for (int k = 0; k < taps; k++) begin
          bank_i[tag][k] = 0;
          bank_q[tag][k] = 0;
          exact_i[tag][k] = 0;
          exact_q[tag][k] = 0;
        end
      end

      // Apply the bank table
      closes = '{0, 0};
      for (int k = 0; k < taps; k++) begin
        int r0;
        int r1;
        r0 = (k - b0 + taps) % taps;
        r1 = (k - b1 + taps) % taps;
        if (c0 && r0 == 0) begin
          closed_i[0] = wrap23(longint'(bank_i[tag][k]) + d0_i[0]);
          closed_q[0] = wrap23(longint'(bank_q[tag][k]) + d0_q[0]);
          closes[0] = 1;
          bank_i[tag][k] = d1_i[taps - 1];
          bank_q[tag][k] = d1_q[taps - 1];
        end else if (!c0 && c1 && r0 == 0) begin
          closed_i[0] = wrap23(longint'(bank_i[tag][k]) + d0_i[0] + d1_i[0]);
          closed_q[0] = wrap23(longint'(bank_q[tag][k]) + d0_q[0] + d1_q[0]);
          closes[0] = 1;
          bank_i[tag][k] = 0;
          bank_q[tag][k] = 0;
        end else if (c0 && c1 && r0 == 1) begin
          closed_i[1] = wrap23(longint'(bank_i[tag][k]) + d0_i[1] + d1_i[0]);
          closed_q[1] = wrap23(longint'(bank_q[tag][k]) + d0_q[1] + d1_q[0]);
          closes[1] = 1;
          bank_i[tag][k] = 0;
          bank_q[tag][k] = 0;
        end else begin
          bank_i[tag][k] = wrap23(longint'(bank_i[tag][k]) + d0_i[r0] + d1_i[r1]);
          bank_q[tag][k] = wrap23(longint'(bank_q[tag][k]) + d0_q[r0] + d1_q[r1]);
        end
      end

      // Cross-check with exact sums, one sample at a time
      exact_closes = 0;
      for (int j = 0; j < taps; j++) begin
        exact_i[tag][(b0 + j) % taps] += d0_i[j];
        exact_q[tag][(b0 + j) % taps] += d0_q[j];
      end
      check_exact_range(tag);
      if (c0) begin
        close_exact_i[exact_closes] = exact_i[tag][b0];
        close_exact_q[exact_closes] = exact_q[tag][b0];
        exact_i[tag][b0] = 0;
        exact_q[tag][b0] = 0;
        exact_closes++;
      end
      for (int j = 0; j < taps; j++) begin
        exact_i[tag][(b1 + j) % taps] += d1_i[j];
        exact_q[tag][(b1 + j) % taps] += d1_q[j];
      end
      check_exact_range(tag);
      if (c1) begin
        close_exact_i[exact_closes] = exact_i[tag][b1];
        close_exact_q[exact_closes] = exact_q[tag][b1];
        exact_i[tag][b1] = 0;
        exact_q[tag][b1] = 0;
        exact_closes++;
      end
      if (exact_closes != int'(closes[0]) + int'(closes[1]) || !closes[0]) begin
        invariant_failed($sformatf("channel %0d closes %0d bins in sample order, %0d by the bank table", tag,
                                   exact_closes, int'(closes[0]) + int'(closes[1])));
      end
      for (int lane = 0; lane < exact_closes && lane < 2; lane++) begin
        if (longint'(closed_i[lane]) != close_exact_i[lane] || longint'(closed_q[lane]) != close_exact_q[lane]) begin
          invariant_failed($sformatf("channel %0d lane %0d closed sum differs from the exact sum", tag, lane));
        end
      end
      for (int k = 0; k < taps; k++) begin
        if (longint'(bank_i[tag][k]) != exact_i[tag][k] || longint'(bank_q[tag][k]) != exact_q[tag][k]) begin
          invariant_failed($sformatf("channel %0d bank %0d entry differs from the exact sum", tag, k));
        end
      end

      // Scale the closed sums onto the lanes
      for (int lane = 0; lane < 2; lane++) begin
        if (closes[lane]) begin
          closed[closed_count].lane = lane;
          closed[closed_count].tag = tag;
          closed[closed_count].i = scale(closed_i[lane], rate);
          closed[closed_count].q = scale(closed_q[lane], rate);
          closed_count++;
        end
      end
    endfunction

    function void check_exact_range(int tag);
      for (int k = 0; k < taps; k++) begin
        if (exact_i[tag][k] < SUM_MIN || exact_i[tag][k] > SUM_MAX || exact_q[tag][k] < SUM_MIN
            || exact_q[tag][k] > SUM_MAX) begin
          invariant_failed($sformatf("channel %0d bank %0d sum leaves 23 bits", tag, k));
        end
      end
    endfunction

    // Act on a sync event
    function void sync_event(bit qualifies);
      event_count++;
      events_acted++;
      if (!qualifies) begin
        return;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (armed[c]) begin
          rate_active[c] = rate_pending[c];
          enable_active[c] = enable_pending[c];
          phase[c] = '0;
          pointer[c] = 0;
          restart[c] = 1;
          armed[c] = 0;
          channels_loaded++;
        end
      end
    endfunction

    function bit qualifies(logic [47:0] time_count);
      logic [47:0] distance;
      distance = time_count - arm_time;
      return !arm_time_enable || !distance[47];
    endfunction

    // Advance to an sclk edge. Events due on it act before the slot that it samples.
    function void clock(longint edge_index, bit slot_valid, int tag, int i0, int q0, int i1, int q1, bit strobe,
                        logic [47:0] time_count);
      closed_count = 0;
      if (in_reset) begin
        return;
      end
      while (events.size() > 0 && events[0].due_edge <= edge_index) begin
        rsmp_event_t due;
        due = events.pop_front();
        if (due.due_edge != edge_index) begin
          invariant_failed("an event was skipped");
        end
        sync_event(due.qualifies);
      end
      if (slot_valid) begin
        slot(tag, i0, q0, i1, q1);
      end
      // Take SYNC_DELAY as the strobe arrives. The block taps its shift register
      // with the current value, so the two differ only if CTRL is written while
      // a strobe is in flight, which the testbench avoids.
      if (strobe) begin
        rsmp_event_t pending;
        sync_time = time_count;
        pending.due_edge = edge_index + longint'(sync_delay) + 2;
        pending.qualifies = qualifies(time_count);
        events.push_back(pending);
      end
    endfunction

    function bit events_pending();
      return events.size() > 0;
    endfunction

    // Register access, with its response
    function void access(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] write_data,
                         output bit error, output logic [31:0] read_data);
      int channel;
      error = 0;
      read_data = '0;
      channel = int'(address[6:2]);
      if (in_reset || size != 3'b010 || address[1:0] != 2'b00) begin
        error = 1;
        return;
      end
      if (address[11:7] == 5'b00010) begin
        if (write) begin
          if (!write_data[31]) begin
            error = 1;
          end else begin
            rate_pending[channel] = write_data;
          end
        end else begin
          read_data = rate_pending[channel];
        end
        return;
      end
      if (address[11:7] == 5'b00100) begin
        if (write) begin
          error = 1;
        end else begin
          read_data = rate_active[channel];
        end
        return;
      end
      case (address)
        12'h000: begin
          error = write;
          read_data = write ? '0 : ID_VALUE;
        end
        12'h004: begin
          error = write;
          read_data = write ? '0 : {16'd0, 8'(CHANNELS), 8'(taps)};
        end
        12'h008: begin
          if (write) begin
            sync_delay = write_data[3:0];
            arm_time_enable = write_data[8];
          end else begin
            read_data = {23'd0, arm_time_enable, 4'd0, sync_delay};
          end
        end
        12'h00C: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (write && write_data[c]) begin
              armed[c] = 1;
            end
            read_data[c] = write ? 1'b0 : armed[c];
          end
        end
        12'h010: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (write && write_data[c]) begin
              armed[c] = 0;
            end
          end
        end
        12'h014: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (write) begin
              enable_pending[c] = write_data[c];
            end else begin
              read_data[c] = enable_pending[c];
            end
          end
        end
        12'h018: begin
          error = write;
          for (int c = 0; c < CHANNELS; c++) begin
            read_data[c] = write ? 1'b0 : enable_active[c];
          end
        end
        12'h01C: begin
          error = write;
          read_data = write ? '0 : {16'd0, event_count};
        end
        12'h020: begin
          error = write;
          if (!write) begin
            read_data = sync_time[31:0];
            sync_time_hold = sync_time[47:32];
          end
        end
        12'h024: begin
          error = write;
          read_data = write ? '0 : {16'd0, sync_time_hold};
        end
        12'h028: begin
          if (write) begin
            arm_time[31:0] = write_data;
          end else begin
            read_data = arm_time[31:0];
          end
        end
        12'h02C: begin
          if (write) begin
            arm_time[47:32] = write_data[15:0];
          end else begin
            read_data = {16'd0, arm_time[47:32]};
          end
        end
        default: begin
          error = 1;
        end
      endcase
    endfunction

  endclass

endpackage
