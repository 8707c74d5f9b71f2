// Output lanes

module rsmp_output #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  slot_valid,
  input  logic [4:0]            slot_tag,
  input  logic [1:0]            slot_count,
  input  logic [3:0]            slot_pointer,
  input  logic [17:0]           slot_rate,
  input  logic [TAPS-1:0][45:0] bank_closed,
  output logic [1:0]            dout_valid,
  output logic [4:0]            dout_tag0,
  output logic [4:0]            dout_tag1,
  output logic [15:0]           dout_i0,
  output logic [15:0]           dout_q0,
  output logic [15:0]           dout_i1,
  output logic [15:0]           dout_q1
);

  logic                  delayed_valid;
  logic [4:0]            delayed_tag;
  logic [1:0]            delayed_count;
  logic [3:0]            delayed_pointer;
  logic [17:0]           delayed_rate;
  logic                  aligned_valid;
  logic [4:0]            aligned_tag;
  logic [1:0]            aligned_count;
  logic [3:0]            aligned_pointer;
  logic [17:0]           aligned_rate;
  logic                  delayed_clk;
  logic                  aligned_clk;
  logic [1:0]            lane_next;
  logic [45:0]           lane0_word;
  logic [45:0]           lane1_word;
  logic [1:0]            select_valid;
  logic [4:0]            select_tag;
  logic [17:0]           select_rate;
  logic [1:0][45:0]      select_word;
  logic [1:0]            product_valid;
  logic [4:0]            product_tag;
  logic [1:0][1:0][15:0] lane_result;
  logic [1:0]            select_clk;
  logic [1:0]            product_clk;

  // Delay the side-band to meet the closed sums of edge 9
  rsmp_clock_gate u_delayed_clock_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (test_enable),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed_tag     <= slot_tag;
    delayed_count   <= slot_count;
    delayed_pointer <= slot_pointer;
    delayed_rate    <= slot_rate;
  end

  rsmp_clock_gate u_aligned_clock_gate (
    .clk         (clk),
    .enable      (delayed_valid),
    .test_enable (test_enable),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_tag     <= delayed_tag;
    aligned_count   <= delayed_count;
    aligned_pointer <= delayed_pointer;
    aligned_rate    <= delayed_rate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid <= 1'b0;
      aligned_valid <= 1'b0;
    end else begin
      delayed_valid <= slot_valid;
      aligned_valid <= delayed_valid;
    end
  end

  // Pick bank b0 for lane 0 and the bank after it for lane 1
  assign lane_next[0] = aligned_valid && aligned_count != 2'd0;
  assign lane_next[1] = aligned_valid && aligned_count == 2'd2;

  always_comb begin
    lane0_word = '0;
    lane1_word = '0;
    for (int bank = 0; bank < TAPS; bank++) begin
      if (aligned_pointer == 4'(bank)) begin
        lane0_word = bank_closed[bank];
        lane1_word = bank_closed[(bank + 1) % TAPS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= '0;
      product_valid <= '0;
    end else begin
      select_valid  <= lane_next;
      product_valid <= select_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [45:0] word_register;

    // Register the lane's closed sum on edge 10
    rsmp_clock_gate u_select_clock_gate (
      .clk         (clk),
      .enable      (lane_next[lane]),
      .test_enable (test_enable),
      .gated_clk   (select_clk[lane])
    );

    always_ff @(posedge select_clk[lane]) begin
      word_register <= lane == 0 ? lane0_word : lane1_word;
    end

    assign select_word[lane] = word_register;

    rsmp_clock_gate u_product_clock_gate (
      .clk         (clk),
      .enable      (select_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (product_clk[lane])
    );

    for (genvar component = 0; component < 2; component++) begin : gen_component
      logic signed [22:0] sum_value;
      logic signed [9:0]  rate_low;
      logic signed [9:0]  rate_high;
      logic signed [31:0] bias;
      logic signed [31:0] product_low;
      logic signed [31:0] product_high;
      logic signed [40:0] rounded;
      logic signed [18:0] scaled;
      logic               overflow;
      logic [15:0]        limit;

      // Split the rate into two 9-bit halves, one partial product each
      assign sum_value = select_word[lane][23*component +: 23];
      assign rate_low  = {1'b0, select_rate[8:0]};
      assign rate_high = {1'b0, select_rate[17:9]};

      // Fold the rounding offset into the low half. The sign of S is the
      // sign of S * r because r is positive, and ties go away from zero.
      assign bias = sum_value[22] ? 32'sd2097151 : 32'sd2097152;

      always_ff @(posedge product_clk[lane]) begin
        product_low  <= sum_value * rate_low + bias;
        product_high <= sum_value * rate_high;
      end

      // Add the halves and drop the 22 fraction bits
      assign rounded = (41'(product_high) <<< 9) + 41'(product_low);
      assign scaled  = 19'(rounded >>> 22);

      // Saturate to 16 bits
      assign overflow = scaled[18:15] != 4'b0000 && scaled[18:15] != 4'b1111;
      assign limit = scaled[18] ? 16'h8000 : 16'h7fff;
      assign lane_result[lane][component] = overflow ? limit : scaled[15:0];
    end
  end

  // Carry the tag and rate on the clocks of lane 0, which is valid for every slot
  always_ff @(posedge select_clk[0]) begin
    select_tag  <= aligned_tag;
    select_rate <= aligned_rate;
  end

  always_ff @(posedge product_clk[0]) begin
    product_tag <= select_tag;
  end

  // Drive the ports, zero on a lane that is not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      dout_valid <= '0;
      dout_tag0  <= '0;
      dout_tag1  <= '0;
      dout_i0    <= '0;
      dout_q0    <= '0;
      dout_i1    <= '0;
      dout_q1    <= '0;
    end else begin
      dout_valid <= product_valid;
      dout_tag0  <= product_valid[0] ? product_tag : '0;
      dout_tag1  <= product_valid[1] ? product_tag : '0;
      dout_i0    <= product_valid[0] ? lane_result[0][0] : '0;
      dout_q0    <= product_valid[0] ? lane_result[0][1] : '0;
      dout_i1    <= product_valid[1] ? lane_result[1][0] : '0;
      dout_q1    <= product_valid[1] ? lane_result[1][1] : '0;
    end
  end

endmodule
