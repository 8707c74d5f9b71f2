// Bridge, sample half

module rsmp_bridge_sample (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        fabric_reset,
  input  logic        bridge_request,
  input  logic [7:0]  bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic fabric_in_reset;
  logic request;
  logic bridge_reset;
  logic stale_request;
  logic take_request;
  logic request_clk;
  logic response_clk;

  // Synchronize the fabric reset and the request
  rsmp_sync u_fabric_reset_sync (
    .clk      (clk),
    .async_in (fabric_reset),
    .sync_out (fabric_in_reset)
  );

  rsmp_sync u_request_sync (
    .clk      (clk),
    .async_in (bridge_request),
    .sync_out (request)
  );

  assign bridge_reset = rst || fabric_in_reset;

  // Ignore a request that was high before a fabric reset until it is seen low, so that a short
  // hresetn pulse never serves one access twice. The flag clears at most four sclk cycles after
  // the registered fabric reset falls. A new request rises one hclk period after that fall at the
  // earliest, and 4 ns is longer than four sclk periods, so none is lost.
  always_ff @(posedge clk) begin
    if (fabric_in_reset) begin
      stale_request <= 1'b1;
    end else if (rst || !request) begin
      stale_request <= 1'b0;
    end
  end

  // Take a new request
  assign take_request = request && !bridge_acknowledge && !access_valid && !stale_request && !bridge_reset;

  rsmp_clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_address    <= bridge_address;
    access_write      <= bridge_write;
    access_write_data <= bridge_write_data;
  end

  // Perform the access for one cycle, then acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take_request;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      bridge_acknowledge <= 1'b0;
    end else if (access_valid) begin
      bridge_acknowledge <= 1'b1;
    end else if (!request) begin
      bridge_acknowledge <= 1'b0;
    end
  end

  // Hold the read data while the acknowledge is high
  rsmp_clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    bridge_read_data <= access_read_data;
  end

endmodule
