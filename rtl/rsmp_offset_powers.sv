// Offset powers

module rsmp_offset_powers (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  st_valid,
  input  logic [4:0]            st_tag,
  input  logic [3:0][15:0]      st_samples,
  input  logic [1:0][17:0]      st_mu,
  input  logic [3:0]            st_pointer,
  input  logic                  st_carry0,
  input  logic                  st_carry1,
  input  logic                  st_restart,
  input  logic [17:0]           st_rate,
  output logic                  op_valid,
  output logic [4:0]            op_tag,
  output logic [3:0][15:0]      op_samples,
  output logic [1:0][1:0][17:0] op_mu,
  output logic [1:0][1:0][17:0] op_mu2,
  output logic [3:0]            op_pointer,
  output logic                  op_carry0,
  output logic                  op_carry1,
  output logic                  op_restart,
  output logic [17:0]           op_rate
);

  // Square both offsets
  logic [1:0][17:0] square_top;

  for (genvar sample = 0; sample < 2; sample++) begin : g_square
    logic signed [17:0] offset;
    logic signed [35:0] square;

    assign offset             = st_mu[sample];
    assign square             = offset * offset;
    assign square_top[sample] = square[35:18];
  end

  // Stage registers
  logic stage_clock;

  rsmp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (st_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= st_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    op_tag     <= st_tag;
    op_samples <= st_samples;
    op_pointer <= st_pointer;
    op_carry0  <= st_carry0;
    op_carry1  <= st_carry1;
    op_restart <= st_restart;
    op_rate    <= st_rate;
  end

  // Keep one copy of each power for the I and the Q multipliers, to split the broadcast
  for (genvar sample = 0; sample < 2; sample++) begin : g_copy
    for (genvar component = 0; component < 2; component++) begin : g_component
      always_ff @(posedge stage_clock) begin
        op_mu[sample][component]  <= st_mu[sample];
        op_mu2[sample][component] <= square_top[sample];
      end
    end
  end

endmodule
