// Configuration registers

module rsmp_regs #(
  parameter int TAPS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_write_data,
  output logic [31:0]      access_read_data,
  output logic             cfg_rate_write,
  output logic [4:0]       cfg_rate_channel,
  output logic [31:0]      cfg_rate_value,
  output logic             cfg_enable_write,
  output logic [31:0]      cfg_enable_value,
  output logic             cfg_arm_write,
  output logic [31:0]      cfg_arm_set,
  output logic             cfg_disarm_write,
  output logic [31:0]      cfg_disarm_clear,
  input  logic [31:0][31:0] rate_pending,
  input  logic [31:0][31:0] rate_active,
  input  logic [31:0]      enable_pending,
  input  logic [31:0]      enable_active,
  input  logic [31:0]      armed,
  output logic [3:0]       sync_delay,
  output logic             arm_time_enable,
  output logic [47:0]      arm_time,
  input  logic [47:0]      sync_time,
  input  logic [15:0]      event_count
);

  localparam logic [31:0] IDENTIFIER = 32'h5253_4D50;
  localparam int          CHANNELS   = 32;

  logic        select_id;
  logic        select_caps;
  logic        select_ctrl;
  logic        select_arm;
  logic        select_disarm;
  logic        select_enable_pending;
  logic        select_enable_active;
  logic        select_event_count;
  logic        select_sync_time_low;
  logic        select_sync_time_high;
  logic        select_arm_time_low;
  logic        select_arm_time_high;
  logic        select_rate_pending;
  logic        select_rate_active;
  logic        access_read;
  logic [4:0]  channel;
  logic [31:0] caps;
  logic [31:0] ctrl;
  logic [15:0] sync_time_high_hold;
  logic [31:0] arm_time_low;
  logic [15:0] arm_time_high;
  logic        arm_time_low_enable;
  logic        arm_time_high_enable;
  logic        arm_time_low_clk;
  logic        arm_time_high_clk;

  // Decode the word address
  assign select_id             = access_address == 8'h00;
  assign select_caps           = access_address == 8'h01;
  assign select_ctrl           = access_address == 8'h02;
  assign select_arm            = access_address == 8'h03;
  assign select_disarm         = access_address == 8'h04;
  assign select_enable_pending = access_address == 8'h05;
  assign select_enable_active  = access_address == 8'h06;
  assign select_event_count    = access_address == 8'h07;
  assign select_sync_time_low  = access_address == 8'h08;
  assign select_sync_time_high = access_address == 8'h09;
  assign select_arm_time_low   = access_address == 8'h0A;
  assign select_arm_time_high  = access_address == 8'h0B;
  assign select_rate_pending   = access_address[7:5] == 3'b010;
  assign select_rate_active    = access_address[7:5] == 3'b100;

  assign access_read = access_valid && !access_write;
  assign channel     = access_address[4:0];

  // Pass channel writes to the slot table
  assign cfg_rate_write   = access_valid && access_write && select_rate_pending;
  assign cfg_rate_channel = channel;
  assign cfg_rate_value   = access_write_data;
  assign cfg_enable_write = access_valid && access_write && select_enable_pending;
  assign cfg_enable_value = access_write_data;
  assign cfg_arm_write    = access_valid && access_write && select_arm;
  assign cfg_arm_set      = access_write_data;
  assign cfg_disarm_write = access_valid && access_write && select_disarm;
  assign cfg_disarm_clear = access_write_data;

  // Write CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_delay      <= '0;
      arm_time_enable <= 1'b0;
    end else if (access_valid && access_write && select_ctrl) begin
      sync_delay      <= access_write_data[3:0];
      arm_time_enable <= access_write_data[8];
    end
  end

  // Write ARM_TIME, one gate for each half
  assign arm_time_low_enable  = rst || (access_valid && access_write && select_arm_time_low);
  assign arm_time_high_enable = rst || (access_valid && access_write && select_arm_time_high);

  rsmp_clock_gate u_arm_time_low_clock_gate (
    .clk         (clk),
    .enable      (arm_time_low_enable),
    .test_enable (test_enable),
    .gated_clk   (arm_time_low_clk)
  );

  rsmp_clock_gate u_arm_time_high_clock_gate (
    .clk         (clk),
    .enable      (arm_time_high_enable),
    .test_enable (test_enable),
    .gated_clk   (arm_time_high_clk)
  );

  always_ff @(posedge arm_time_low_clk) begin
    if (rst) begin
      arm_time_low <= '0;
    end else begin
      arm_time_low <= access_write_data;
    end
  end

  always_ff @(posedge arm_time_high_clk) begin
    if (rst) begin
      arm_time_high <= '0;
    end else begin
      arm_time_high <= access_write_data[15:0];
    end
  end

  assign arm_time = {arm_time_high, arm_time_low};

  // Hold the high time word when the low word is read
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_time_high_hold <= '0;
    end else if (access_read && select_sync_time_low) begin
      sync_time_high_hold <= sync_time[47:32];
    end
  end

  // Select the read data
  assign caps = {16'd0, 8'(CHANNELS), 8'(TAPS)};
  assign ctrl = {23'd0, arm_time_enable, 4'd0, sync_delay};

  assign access_read_data = ({32{select_id}} & IDENTIFIER)
                          | ({32{select_caps}} & caps)
                          | ({32{select_ctrl}} & ctrl)
                          | ({32{select_arm}} & armed)
                          | ({32{select_enable_pending}} & enable_pending)
                          | ({32{select_enable_active}} & enable_active)
                          | ({32{select_event_count}} & {16'd0, event_count})
                          | ({32{select_sync_time_low}} & sync_time[31:0])
                          | ({32{select_sync_time_high}} & {16'd0, sync_time_high_hold})
                          | ({32{select_arm_time_low}} & arm_time_low)
                          | ({32{select_arm_time_high}} & {16'd0, arm_time_high})
                          | ({32{select_rate_pending}} & rate_pending[channel])
                          | ({32{select_rate_active}} & rate_active[channel]);

endmodule
