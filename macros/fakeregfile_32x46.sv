// Bank SRAM simulation model

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [32];

  // Write masked bits on the rising edge of wclk
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 46; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // Read on the rising edge of rclk. A read of the address that is written
  // on the same edge returns X, so that a missing forward shows up in simulation.
  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
