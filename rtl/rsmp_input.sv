// Sample input registers

module rsmp_input (
  input  logic             clk,
  input  logic             rst,
  input  logic             din_valid,
  input  logic [4:0]       din_tag,
  input  logic [15:0]      din_i0,
  input  logic [15:0]      din_q0,
  input  logic [15:0]      din_i1,
  input  logic [15:0]      din_q1,
  output logic             in_valid,
  output logic [4:0]       in_tag,
  output logic [3:0][15:0] in_samples
);

  // Ignore slots during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= din_valid;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    in_tag        <= din_tag;
    in_samples[0] <= din_i0;
    in_samples[1] <= din_q0;
    in_samples[2] <= din_i1;
    in_samples[3] <= din_q1;
  end

endmodule
