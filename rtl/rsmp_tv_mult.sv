// Time-varying multipliers

module rsmp_tv_mult (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  input  logic                       op_valid,
  input  logic [4:0]                 op_tag,
  input  logic [3:0][15:0]           op_samples,
  input  logic [1:0][1:0][17:0]      op_mu,
  input  logic [1:0][1:0][17:0]      op_mu2,
  input  logic [3:0]                 op_pointer,
  input  logic                       op_carry0,
  input  logic                       op_carry1,
  input  logic                       op_restart,
  input  logic [17:0]                op_rate,
  output logic                       tm_valid,
  output logic [4:0]                 tm_tag,
  output logic [1:0][1:0][2:0][17:0] tm_v,
  output logic [3:0]                 tm_pointer,
  output logic                       tm_carry0,
  output logic                       tm_carry1,
  output logic                       tm_restart,
  output logic [17:0]                tm_rate
);

  logic partial_valid;
  logic [4:0] partial_tag;
  logic [3:0] partial_pointer;
  logic partial_carry0;
  logic partial_carry1;
  logic partial_restart;
  logic [17:0] partial_rate;

  // Sideband through both stages
  logic partial_side_clock;
  logic final_side_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      tm_valid      <= 1'b0;
    end else begin
      partial_valid <= op_valid;
      tm_valid      <= partial_valid;
    end
  end

  rsmp_clock_gate u_partial_side_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_side_clock)
  );

  always_ff @(posedge partial_side_clock) begin
    partial_tag     <= op_tag;
    partial_pointer <= op_pointer;
    partial_carry0  <= op_carry0;
    partial_carry1  <= op_carry1;
    partial_restart <= op_restart;
    partial_rate    <= op_rate;
  end

  rsmp_clock_gate u_final_side_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clk   (final_side_clock)
  );

  always_ff @(posedge final_side_clock) begin
    tm_tag     <= partial_tag;
    tm_pointer <= partial_pointer;
    tm_carry0  <= partial_carry0;
    tm_carry1  <= partial_carry1;
    tm_restart <= partial_restart;
    tm_rate    <= partial_rate;
  end

  // Products x*mu and x*mu2 of each sample and component
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic signed [15:0] value;
      logic signed [8:0]  offset_high;
      logic signed [9:0]  offset_low;
      logic signed [9:0]  square_high;
      logic signed [9:0]  square_low;
      logic signed [24:0] offset_high_product;
      logic signed [25:0] offset_low_product;
      logic signed [25:0] square_high_product;
      logic signed [25:0] square_low_product;

      // Split each 18-bit factor at bit 9 so that a stage holds only a 16x9 product
      assign value               = op_samples[2 * sample + component];
      assign offset_high         = op_mu[sample][component][17:9];
      assign offset_low          = {1'b0, op_mu[sample][component][8:0]};
      assign square_high         = {1'b0, op_mu2[sample][component][17:9]};
      assign square_low          = {1'b0, op_mu2[sample][component][8:0]};
      assign offset_high_product = value * offset_high;
      assign offset_low_product  = value * offset_low;
      assign square_high_product = value * square_high;
      assign square_low_product  = value * square_low;

      // Partial product registers
      logic               partial_clock;
      logic signed [15:0] partial_value;
      logic signed [24:0] partial_offset_high;
      logic signed [15:0] partial_offset_low;
      logic signed [22:0] partial_square_high;
      logic signed [15:0] partial_square_low;

      rsmp_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_clock)
      );

      // Drop the low nine bits of each low product, which never carry into the kept bits
      always_ff @(posedge partial_clock) begin
        partial_value       <= value;
        partial_offset_high <= offset_high_product;
        partial_offset_low  <= offset_low_product[24:9];
        partial_square_high <= square_high_product[22:0];
        partial_square_low  <= square_low_product[24:9];
      end

      // Add the halves and truncate by 2^16
      logic               final_clock;
      logic signed [25:0] offset_sum;
      logic signed [25:0] square_sum;
      logic [2:0][17:0]   products;

      assign offset_sum = {partial_offset_high[24], partial_offset_high} + {{10{partial_offset_low[15]}}, partial_offset_low};
      assign square_sum = {{3{partial_square_high[22]}}, partial_square_high} + {{10{partial_square_low[15]}}, partial_square_low};

      rsmp_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (test_enable),
        .gated_clk   (final_clock)
      );

      always_ff @(posedge final_clock) begin
        products[0] <= {partial_value, 2'b00};
        products[1] <= offset_sum[24:7];
        products[2] <= square_sum[24:7];
      end

      assign tm_v[sample][component] = products;
    end
  end

endmodule
