// Constant subfilters

module rsmp_subfilter
  import rsmp_coeff_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,
  input  logic                                  tm_valid,
  input  logic [4:0]                            tm_tag,
  input  logic [1:0][1:0][2:0][17:0]            tm_v,
  input  logic [3:0]                            tm_pointer,
  input  logic                                  tm_carry0,
  input  logic                                  tm_carry1,
  input  logic                                  tm_restart,
  input  logic [17:0]                           tm_rate,
  output logic                                  sf_valid,
  output logic [4:0]                            sf_tag,
  output logic [1:0][1:0][(TAPS+1)/2-1:0][34:0] sf_even_sum,
  output logic [1:0][1:0][(TAPS+1)/2-1:0][34:1] sf_even_carry,
  output logic [1:0][1:0][TAPS/2-1:0][34:0]     sf_odd_sum,
  output logic [1:0][1:0][TAPS/2-1:0][34:1]     sf_odd_carry,
  output logic [3:0]                            sf_pointer,
  output logic                                  sf_carry0,
  output logic                                  sf_carry1,
  output logic                                  sf_restart,
  output logic [17:0]                           sf_rate
);

  localparam int HALF = (TAPS + 1) / 2;
  localparam int PAIRS = TAPS / 2;
  localparam int WIDTH = 35;

  // Branches 0 and 2 form the even part of a tap, branch 1 the odd part
  function automatic int part_branch(input int part, input int order);
    if (part == 1) begin
      return 1;
    end
    return (order == 0) ? 0 : 2;
  endfunction

  function automatic int part_branches(input int part);
    return (part == 1) ? 1 : 2;
  endfunction

  // Count one term per nonzero digit and one for the constant of the negative digits
  function automatic int term_count(input int part, input int tap);
    int count;
    logic [23:0] digits;
    count = 1;
    for (int order = 0; order < part_branches(part); order++) begin
      digits = coeff_plus(TAPS, part_branch(part, order), tap) | coeff_minus(TAPS, part_branch(part, order), tap);
      for (int position = 0; position < 24; position++) begin
        count = count + int'(digits[position]);
      end
    end
    return count;
  endfunction

  // Find the branch and position of term number index, counting from 1
  function automatic int term_source(input int part, input int tap, input int index, input bit want_position);
    int count;
    logic [23:0] digits;
    count = 0;
    for (int order = 0; order < part_branches(part); order++) begin
      digits = coeff_plus(TAPS, part_branch(part, order), tap) | coeff_minus(TAPS, part_branch(part, order), tap);
      for (int position = 0; position < 24; position++) begin
        if (digits[position]) begin
          count = count + 1;
          if (count == index) begin
            return want_position ? position : part_branch(part, order);
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic logic [WIDTH-1:0] term_constant(input int part, input int tap);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int order = 0; order < part_branches(part); order++) begin
      total = total + WIDTH'(coeff_minus(TAPS, part_branch(part, order), tap));
    end
    return total;
  endfunction

  // Sideband registers
  logic side_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      sf_valid <= 1'b0;
    end else begin
      sf_valid <= tm_valid;
    end
  end

  rsmp_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (tm_valid),
    .test_enable (test_enable),
    .gated_clk   (side_clock)
  );

  always_ff @(posedge side_clock) begin
    sf_tag     <= tm_tag;
    sf_pointer <= tm_pointer;
    sf_carry0  <= tm_carry0;
    sf_carry1  <= tm_carry1;
    sf_restart <= tm_restart;
    sf_rate    <= tm_rate;
  end

  // Shift-add networks of each sample and component
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic group_clock;

      rsmp_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (tm_valid),
        .test_enable (test_enable),
        .gated_clk   (group_clock)
      );

      // Sign-extend the three inputs
      logic [2:0][WIDTH-1:0] wide;

      for (genvar branch = 0; branch < 3; branch++) begin : g_wide
        assign wide[branch] = {{(WIDTH - 18){tm_v[sample][component][branch][17]}}, tm_v[sample][component][branch]};
      end

      for (genvar tap = 0; tap < HALF; tap++) begin : g_tap
        for (genvar part = 0; part < 2; part++) begin : g_part
          if (part == 0 || tap < PAIRS) begin : g_used
            localparam int COUNT = term_count(part, tap);

            logic [COUNT-1:0][WIDTH-1:0] terms;
            logic [COUNT-1:0][WIDTH-1:0] chain_sum;
            logic [COUNT-1:0][WIDTH-1:0] chain_carry;

            // Negate a digit as the inverted, shifted input plus 2^p, collected in the constant
            assign terms[0] = term_constant(part, tap);

            for (genvar index = 1; index < COUNT; index++) begin : g_term
              localparam int BRANCH = term_source(part, tap, index, 1'b0);
              localparam int POSITION = term_source(part, tap, index, 1'b1);
              localparam logic [23:0] MINUS = coeff_minus(TAPS, BRANCH, tap);

              if (MINUS[POSITION]) begin : g_negative
                assign terms[index] = ~wide[BRANCH] << POSITION;
              end else begin : g_positive
                assign terms[index] = wide[BRANCH] << POSITION;
              end
            end

            // Fold the terms into a sum and a carry row with one full adder row per term
            assign chain_sum[0]   = terms[0];
            assign chain_carry[0] = '0;

            for (genvar index = 1; index < COUNT; index++) begin : g_fold
              assign chain_sum[index]   = chain_sum[index-1] ^ chain_carry[index-1] ^ terms[index];
              assign chain_carry[index] = ((chain_sum[index-1] & chain_carry[index-1]) | (chain_sum[index-1] & terms[index]) | (chain_carry[index-1] & terms[index])) << 1;
            end

            // Keep the carry row without bit 0, which is never set
            logic [WIDTH-1:0] held_sum;
            logic [WIDTH-1:1] held_carry;

            always_ff @(posedge group_clock) begin
              held_sum   <= chain_sum[COUNT-1];
              held_carry <= chain_carry[COUNT-1][WIDTH-1:1];
            end

            if (part == 0) begin : g_even
              assign sf_even_sum[sample][component][tap]   = held_sum;
              assign sf_even_carry[sample][component][tap] = held_carry;
            end else begin : g_odd
              assign sf_odd_sum[sample][component][tap]   = held_sum;
              assign sf_odd_carry[sample][component][tap] = held_carry;
            end
          end
        end
      end
    end
  end

endmodule
