// Cross-branch sum

module rsmp_branch_sum #(
  parameter int TAPS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,
  input  logic                                  sf_valid,
  input  logic [4:0]                            sf_tag,
  input  logic [1:0][1:0][(TAPS+1)/2-1:0][34:0] sf_even_sum,
  input  logic [1:0][1:0][(TAPS+1)/2-1:0][34:1] sf_even_carry,
  input  logic [1:0][1:0][TAPS/2-1:0][34:0]     sf_odd_sum,
  input  logic [1:0][1:0][TAPS/2-1:0][34:1]     sf_odd_carry,
  input  logic [3:0]                            sf_pointer,
  input  logic                                  sf_carry0,
  input  logic                                  sf_carry1,
  input  logic                                  sf_restart,
  input  logic [17:0]                           sf_rate,
  output logic                                  bs_valid,
  output logic [4:0]                            bs_tag,
  output logic [3:0]                            bs_pointer,
  output logic                                  bs_carry0,
  output logic                                  bs_carry1,
  output logic                                  bs_restart,
  output logic [17:0]                           bs_rate,
  output logic [1:0][TAPS-1:0][1:0][22:0]       bs_taps
);

  localparam int HALF = (TAPS + 1) / 2;
  localparam int PAIRS = TAPS / 2;

  // Sideband registers
  logic side_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      bs_valid <= 1'b0;
    end else begin
      bs_valid <= sf_valid;
    end
  end

  rsmp_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (sf_valid),
    .test_enable (test_enable),
    .gated_clk   (side_clock)
  );

  always_ff @(posedge side_clock) begin
    bs_tag     <= sf_tag;
    bs_pointer <= sf_pointer;
    bs_carry0  <= sf_carry0;
    bs_carry1  <= sf_carry1;
    bs_restart <= sf_restart;
    bs_rate    <= sf_rate;
  end

  // Tap pairs j and TAPS-1-j share the even and odd parts, with the odd part negated for the mirror tap
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic group_clock;

      rsmp_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (sf_valid),
        .test_enable (test_enable),
        .gated_clk   (group_clock)
      );

      for (genvar tap = 0; tap < HALF; tap++) begin : g_tap
        logic [34:0] even;

        assign even = sf_even_sum[sample][component][tap] + {sf_even_carry[sample][component][tap], 1'b0};

        if (tap < PAIRS) begin : g_pair
          logic [34:0] odd_sum;
          logic [34:0] odd_carry;
          logic [34:0] direct;
          logic [34:0] mirror;

          assign odd_sum   = sf_odd_sum[sample][component][tap];
          assign odd_carry = {sf_odd_carry[sample][component][tap], 1'b0};

          // Negate the carry-save odd part as both rows inverted plus 2
          assign direct = even + odd_sum + odd_carry;
          assign mirror = even + ~odd_sum + ~odd_carry + 35'd2;

          logic [22:0] direct_tap;
          logic [22:0] mirror_tap;

          always_ff @(posedge group_clock) begin
            direct_tap <= direct[34:12];
            mirror_tap <= mirror[34:12];
          end

          assign bs_taps[sample][tap][component]        = direct_tap;
          assign bs_taps[sample][TAPS-1-tap][component] = mirror_tap;
        end else begin : g_middle
          logic [22:0] middle_tap;

          always_ff @(posedge group_clock) begin
            middle_tap <= even[34:12];
          end

          assign bs_taps[sample][tap][component] = middle_tap;
        end
      end
    end
  end

endmodule
