// Scatter stage

module rsmp_scatter #(
  parameter int TAPS = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,
  input  logic                            bs_valid,
  input  logic [4:0]                      bs_tag,
  input  logic [3:0]                      bs_pointer,
  input  logic                            bs_carry0,
  input  logic                            bs_carry1,
  input  logic                            bs_restart,
  input  logic [17:0]                     bs_rate,
  input  logic [1:0][TAPS-1:0][1:0][22:0] bs_taps,
  output logic [TAPS-1:0]                 sc_valid,
  output logic [TAPS-1:0][4:0]            sc_tag,
  output logic [TAPS-1:0]                 sc_restart,
  output logic [TAPS-1:0]                 sc_close,
  output logic [TAPS-1:0][45:0]           sc_add,
  output logic [TAPS-1:0][45:0]           sc_new,
  output logic                            sc_slot_valid,
  output logic [4:0]                      sc_slot_tag,
  output logic [1:0]                      sc_slot_count,
  output logic [3:0]                      sc_slot_pointer,
  output logic [17:0]                     sc_slot_rate
);

  logic [TAPS-1:0] select0;
  logic [TAPS-1:0] select1;
  logic            slot_clk;

  // Decode b0, and b1 as b0 moved on by c0
  always_comb begin
    for (int pointer = 0; pointer < TAPS; pointer++) begin
      select0[pointer] = bs_pointer == 4'(pointer);
    end
  end

  always_comb begin
    for (int pointer = 0; pointer < TAPS; pointer++) begin
      select1[pointer] = bs_carry0 ? select0[(pointer + TAPS - 1) % TAPS] : select0[pointer];
    end
  end

  for (genvar bank = 0; bank < TAPS; bank++) begin : gen_bank
    logic [45:0] sample0_word;
    logic [45:0] sample1_word;
    logic [45:0] merged_word;
    logic        split;
    logic        close;
    logic        gated_clk;
    logic        valid_register;
    logic [4:0]  tag_register;
    logic        restart_register;
    logic        close_register;
    logic [45:0] add_register;
    logic [45:0] new_register;

    // Rotate both samples onto this bank
    always_comb begin
      sample0_word = '0;
      sample1_word = '0;
      for (int pointer = 0; pointer < TAPS; pointer++) begin
        sample0_word = sample0_word | ({46{select0[pointer]}} & bs_taps[0][(bank - pointer + TAPS) % TAPS]);
        sample1_word = sample1_word | ({46{select1[pointer]}} & bs_taps[1][(bank - pointer + TAPS) % TAPS]);
      end
    end

    // Add I and Q separately, each modulo 2^23
    assign merged_word[22:0]  = sample0_word[22:0] + sample1_word[22:0];
    assign merged_word[45:23] = sample0_word[45:23] + sample1_word[45:23];

    // Bank b0 closes on c0 while sample 1 opens its next bin
    assign split = bs_carry0 && select0[bank];
    assign close = (select0[bank] && (bs_carry0 || bs_carry1)) || (select1[bank] && bs_carry0 && bs_carry1);

    // Register the bank's values on edge 7
    rsmp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bs_valid),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag_register     <= bs_tag;
      restart_register <= bs_restart;
      close_register   <= close;
      add_register     <= split ? sample0_word : merged_word;
      new_register     <= split ? sample1_word : '0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_register <= 1'b0;
      end else begin
        valid_register <= bs_valid;
      end
    end

    assign sc_valid[bank]   = valid_register;
    assign sc_tag[bank]     = tag_register;
    assign sc_restart[bank] = restart_register;
    assign sc_close[bank]   = close_register;
    assign sc_add[bank]     = add_register;
    assign sc_new[bank]     = new_register;
  end

  // Register the side-band for the output lanes
  rsmp_clock_gate u_slot_clock_gate (
    .clk         (clk),
    .enable      (bs_valid),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    sc_slot_tag     <= bs_tag;
    sc_slot_count   <= {1'b0, bs_carry0} + {1'b0, bs_carry1};
    sc_slot_pointer <= bs_pointer;
    sc_slot_rate    <= bs_rate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_slot_valid <= 1'b0;
    end else begin
      sc_slot_valid <= bs_valid;
    end
  end

endmodule
