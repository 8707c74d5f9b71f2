// Slot table and channel state

module rsmp_slot_table #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              in_valid,
  input  logic [4:0]        in_tag,
  input  logic [3:0][15:0]  in_samples,
  input  logic              cfg_rate_write,
  input  logic [4:0]        cfg_rate_channel,
  input  logic [31:0]       cfg_rate_value,
  input  logic              cfg_enable_write,
  input  logic [31:0]       cfg_enable_value,
  input  logic              cfg_arm_write,
  input  logic [31:0]       cfg_arm_set,
  input  logic              cfg_disarm_write,
  input  logic [31:0]       cfg_disarm_clear,
  input  logic              sync_event,
  input  logic              sync_qualified,
  output logic [31:0][31:0] rate_pending,
  output logic [31:0][31:0] rate_active,
  output logic [31:0]       enable_pending,
  output logic [31:0]       enable_active,
  output logic [31:0]       armed,
  output logic              st_valid,
  output logic [4:0]        st_tag,
  output logic [3:0][15:0]  st_samples,
  output logic [1:0][17:0]  st_mu,
  output logic [3:0]        st_pointer,
  output logic              st_carry0,
  output logic              st_carry1,
  output logic              st_restart,
  output logic [17:0]       st_rate
);

  localparam int CHANNELS = 32;
  localparam logic [31:0] RATE_RESET = 32'h8000_0000;
  localparam logic [3:0] POINTER_LIMIT = 4'(TAPS);

  logic [CHANNELS-1:0][31:0] phase;
  logic [CHANNELS-1:0][3:0]  pointer;
  logic [CHANNELS-1:0]       restart;

  // Read the tagged channel
  logic        slot_taken;
  logic [31:0] rate;
  logic [31:0] phase_before;
  logic [3:0]  pointer_before;

  assign slot_taken     = in_valid & enable_active[in_tag];
  assign rate           = rate_active[in_tag];
  assign phase_before   = phase[in_tag];
  assign pointer_before = pointer[in_tag];

  // Advance by R and 2R side by side
  logic [32:0] phase_one;
  logic [33:0] phase_two;
  logic        carry0;
  logic        carry1;
  logic [3:0]  pointer_sum;
  logic [3:0]  pointer_after;

  assign phase_one = {1'b0, phase_before} + {1'b0, rate};
  assign phase_two = {2'b00, phase_before} + {1'b0, rate, 1'b0};
  assign carry0    = phase_one[32];

  // The two carries add up to 1 or 2 because R is at least 2^31
  assign carry1 = phase_two[33] | (phase_two[32] & ~carry0);

  assign pointer_sum   = pointer_before + {2'b00, phase_two[33:32]};
  assign pointer_after = (pointer_sum >= POINTER_LIMIT) ? pointer_sum - POINTER_LIMIT : pointer_sum;

  // Decode writes, slots and event loads per channel
  logic [CHANNELS-1:0] load;
  logic [CHANNELS-1:0] slot_hit;
  logic [CHANNELS-1:0] rate_hit;
  logic                event_loads;

  assign event_loads = sync_event & sync_qualified;
  assign load        = armed & {CHANNELS{event_loads}};

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_decode
    assign slot_hit[channel] = slot_taken & (in_tag == 5'(channel));
    assign rate_hit[channel] = cfg_rate_write & (cfg_rate_channel == 5'(channel));
  end

  // Per-channel rate words and phase state
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic        pending_clock;
    logic        active_clock;
    logic        phase_clock;
    logic [31:0] pending_word;
    logic [31:0] active_word;
    logic [31:0] phase_word;
    logic [3:0]  pointer_word;
    logic        restart_flag;

    rsmp_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (rst | rate_hit[channel]),
      .test_enable (test_enable),
      .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      if (rst) begin
        pending_word <= RATE_RESET;
      end else begin
        pending_word <= cfg_rate_value;
      end
    end

    rsmp_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (rst | load[channel]),
      .test_enable (test_enable),
      .gated_clk   (active_clock)
    );

    always_ff @(posedge active_clock) begin
      if (rst) begin
        active_word <= RATE_RESET;
      end else begin
        active_word <= pending_word;
      end
    end

    // The event clear overrides the write-back of a slot in the event cycle
    rsmp_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (rst | load[channel] | slot_hit[channel]),
      .test_enable (test_enable),
      .gated_clk   (phase_clock)
    );

    always_ff @(posedge phase_clock) begin
      if (rst | load[channel]) begin
        phase_word   <= '0;
        pointer_word <= '0;
      end else begin
        phase_word   <= phase_two[31:0];
        pointer_word <= pointer_after;
      end
    end

    always_ff @(posedge phase_clock) begin
      if (rst) begin
        restart_flag <= 1'b0;
      end else begin
        restart_flag <= load[channel];
      end
    end

    assign rate_pending[channel] = pending_word;
    assign rate_active[channel]  = active_word;
    assign phase[channel]        = phase_word;
    assign pointer[channel]      = pointer_word;
    assign restart[channel]      = restart_flag;
  end

  // Enables and arm flags
  logic pending_enable_clock;
  logic active_enable_clock;
  logic armed_clock;
  logic [CHANNELS-1:0] armed_after_event;

  rsmp_clock_gate u_pending_enable_gate (
    .clk         (clk),
    .enable      (rst | cfg_enable_write),
    .test_enable (test_enable),
    .gated_clk   (pending_enable_clock)
  );

  always_ff @(posedge pending_enable_clock) begin
    if (rst) begin
      enable_pending <= '0;
    end else begin
      enable_pending <= cfg_enable_value;
    end
  end

  rsmp_clock_gate u_active_enable_gate (
    .clk         (clk),
    .enable      (rst | event_loads),
    .test_enable (test_enable),
    .gated_clk   (active_enable_clock)
  );

  always_ff @(posedge active_enable_clock) begin
    if (rst) begin
      enable_active <= '0;
    end else begin
      enable_active <= (load & enable_pending) | (~load & enable_active);
    end
  end

  // Apply an arm or disarm write after the event on the same edge
  assign armed_after_event = armed & ~load;

  rsmp_clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (rst | cfg_arm_write | cfg_disarm_write | event_loads),
    .test_enable (test_enable),
    .gated_clk   (armed_clock)
  );

  always_ff @(posedge armed_clock) begin
    if (rst) begin
      armed <= '0;
    end else if (cfg_disarm_write) begin
      armed <= armed_after_event & ~cfg_disarm_clear;
    end else if (cfg_arm_write) begin
      armed <= armed_after_event | cfg_arm_set;
    end else begin
      armed <= armed_after_event;
    end
  end

  // Slot registers
  logic slot_clock;

  rsmp_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_taken),
    .test_enable (test_enable),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= slot_taken;
    end
  end

  always_ff @(posedge slot_clock) begin
    st_tag     <= in_tag;
    st_samples <= in_samples;
    st_mu[0]   <= {~phase_before[31], phase_before[30:14]};
    st_mu[1]   <= {~phase_one[31], phase_one[30:14]};
    st_pointer <= pointer_before;
    st_carry0  <= carry0;
    st_carry1  <= carry1;
    st_restart <= restart[in_tag];
    st_rate    <= rate[31:14];
  end

endmodule
