// Bin bank

module rsmp_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        valid,
  input  logic [4:0]  tag,
  input  logic        restart,
  input  logic        close,
  input  logic [45:0] add_value,
  input  logic [45:0] new_value,
  output logic [45:0] closed_sum
);

  logic        stage_valid;
  logic [4:0]  stage_tag;
  logic        stage_close;
  logic [45:0] stage_add;
  logic [45:0] stage_new;
  logic        select_accumulator;
  logic        select_write;
  logic        select_memory;
  logic        accumulator_valid;
  logic [4:0]  accumulator_tag;
  logic [45:0] accumulator;
  logic [45:0] write_word;
  logic [45:0] memory_word;
  logic        match_previous;
  logic        match_second;
  logic        stage_clk;
  logic        accumulator_clk;
  logic        closed_clk;
  logic        write_clk;
  logic [45:0] old_word;
  logic [45:0] sum_word;

  // Read the channel's word on edge 8, write it back on edge 10
  rsmp_sram_2p u_sram (
    .clk           (clk),
    .read_enable   (valid),
    .read_address  (tag),
    .read_data     (memory_word),
    .write_enable  (accumulator_valid),
    .write_address (accumulator_tag),
    .write_data    (accumulator)
  );

  // Compare with the two slots ahead. Their words are not yet in the SRAM when this
  // slot reads, so a match must forward from the accumulator or the write register.
  assign match_previous = stage_valid && stage_tag == tag;
  assign match_second   = accumulator_valid && accumulator_tag == tag;

  // Register the stage and the one-hot old-entry select
  rsmp_clock_gate u_stage_clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag          <= tag;
    stage_close        <= close;
    stage_add          <= add_value;
    stage_new          <= new_value;
    select_accumulator <= !restart && match_previous;
    select_write       <= !restart && !match_previous && match_second;
    select_memory      <= !restart && !match_previous && !match_second;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  // Select the old entry, zero for a restart
  assign old_word = ({46{select_accumulator}} & accumulator) | ({46{select_write}} & write_word) | ({46{select_memory}} & memory_word);

  // Add I and Q separately, each modulo 2^23
  assign sum_word[22:0]  = old_word[22:0] + stage_add[22:0];
  assign sum_word[45:23] = old_word[45:23] + stage_add[45:23];

  // Update the accumulator on valid slots only
  rsmp_clock_gate u_accumulator_clock_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_tag <= stage_tag;
    accumulator     <= stage_close ? stage_new : sum_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_valid <= 1'b0;
    end else begin
      accumulator_valid <= stage_valid;
    end
  end

  // Hold the closed sum for the output lanes
  rsmp_clock_gate u_closed_clock_gate (
    .clk         (clk),
    .enable      (stage_valid && stage_close),
    .test_enable (test_enable),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    closed_sum <= sum_word;
  end

  // Copy the word being written, for a slot two behind
  rsmp_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (accumulator_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= accumulator;
  end

endmodule
