// Timing bus and sync event

module rsmp_timing_bus (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        tbus_s_sync,
  input  logic [47:0] tbus_s_time,
  output logic        tbus_n_sync,
  output logic [47:0] tbus_n_time,
  input  logic [3:0]  sync_delay,
  input  logic        arm_time_enable,
  input  logic [47:0] arm_time,
  output logic        sync_event,
  output logic        sync_qualified,
  output logic [47:0] sync_time,
  output logic [15:0] event_count
);

  logic        strobe;
  logic        strobe_qualified;
  logic [47:0] time_after_arm;
  logic [15:1] strobe_stage;
  logic [15:1] qualified_stage;
  logic [15:0] strobe_tap;
  logic [15:0] qualified_tap;
  logic        capture_enable;
  logic        capture_clk;

  // Register the bus once, without reset, so that a copy in reset still forwards it
  always_ff @(posedge clk) begin
    tbus_n_sync <= tbus_s_sync;
    tbus_n_time <= tbus_s_time;
  end

  // Qualify the strobe on arrival. It needs no gate in reset, because every register that takes it
  // is reset on the same edge.
  assign strobe         = tbus_n_sync;
  assign time_after_arm = tbus_n_time - arm_time;

  assign strobe_qualified = !arm_time_enable || !time_after_arm[47];

  // Delay the strobe and its qualification
  assign strobe_tap    = {strobe_stage, strobe};
  assign qualified_tap = {qualified_stage, strobe_qualified};

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_stage <= '0;
    end else begin
      strobe_stage <= strobe_tap[14:0];
    end
  end

  always_ff @(posedge clk) begin
    qualified_stage <= qualified_tap[14:0];
  end

  // Select the event stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_event     <= 1'b0;
      sync_qualified <= 1'b0;
    end else begin
      sync_event     <= strobe_tap[sync_delay];
      sync_qualified <= strobe_tap[sync_delay] && qualified_tap[sync_delay];
    end
  end

  // Capture the time count of every strobe
  assign capture_enable = strobe || rst;

  rsmp_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      sync_time <= '0;
    end else begin
      sync_time <= tbus_n_time;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
    end else if (sync_event) begin
      event_count <= event_count + 16'd1;
    end
  end

endmodule
