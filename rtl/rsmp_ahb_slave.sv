// AHB-Lite slave and fabric half of the bridge

module rsmp_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_enable,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        sample_reset,
  output logic        fabric_reset,
  output logic        bridge_request,
  output logic [7:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_type;

  state_type   state;
  state_type   state_next;
  logic        sample_in_reset;
  logic        acknowledge;
  logic        accept;
  logic        mapped;
  logic        read_only;
  logic        control_block;
  logic        read_only_word;
  logic        rate_pending;
  logic        rate_active;
  logic        address_error;
  logic        rate_error;
  logic        rate_pending_write;
  logic        request_next;
  logic        complete;
  logic        write_data_enable;
  logic        write_data_clk;

  // Synchronize the sample reset and the acknowledge
  rsmp_sync u_sample_reset_sync (
    .clk      (hclk),
    .async_in (sample_reset),
    .sync_out (sample_in_reset)
  );

  rsmp_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (bridge_acknowledge),
    .sync_out (acknowledge)
  );

  // Decode the address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE || state == DONE || state == ERROR_LAST);

  assign control_block = ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:4] != 2'b11;
  assign rate_pending  = ahb_haddr[11:7] == 5'b00010;
  assign rate_active   = ahb_haddr[11:7] == 5'b00100;

  always_comb begin
    case (ahb_haddr[5:2])
      4'h0, 4'h1, 4'h6, 4'h7, 4'h8, 4'h9: begin
        read_only_word = 1'b1;
      end
      default: begin
        read_only_word = 1'b0;
      end
    endcase
  end

  assign mapped        = control_block || rate_pending || rate_active;
  assign read_only     = (control_block && read_only_word) || rate_active;
  assign address_error = !mapped || ahb_haddr[1:0] != 2'b00 || ahb_hsize != 3'b010 || (ahb_hwrite && read_only) || sample_in_reset;

  // Check the rate word in the data phase, when the write data is valid
  always_ff @(posedge hclk) begin
    if (accept) begin
      rate_pending_write <= ahb_hwrite && rate_pending;
    end
  end

  assign rate_error = rate_pending_write && !ahb_hwdata[31];

  // Step the transfer, raising a request only once the previous acknowledge has fallen
  assign complete = bridge_request && acknowledge;

  always_comb begin
    state_next   = state;
    request_next = bridge_request;
    case (state)
      IDLE, DONE, ERROR_LAST: begin
        state_next = IDLE;
        if (accept) begin
          state_next = address_error ? ERROR_FIRST : DATA;
        end
      end
      DATA: begin
        state_next = WAIT;
        if (rate_error || sample_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge) begin
          request_next = 1'b1;
        end
      end
      WAIT: begin
        if (sample_in_reset) begin
          state_next   = ERROR_FIRST;
          request_next = 1'b0;
        end else if (complete) begin
          state_next   = DONE;
          request_next = 1'b0;
        end else if (!acknowledge) begin
          request_next = 1'b1;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state          <= IDLE;
      bridge_request <= 1'b0;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
    end else begin
      state          <= state_next;
      bridge_request <= request_next;
      ahb_hreadyout  <= state_next == IDLE || state_next == DONE || state_next == ERROR_LAST;
      ahb_hresp      <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // Register the fabric reset for the sample half, so that the crossing starts at a flip-flop
  always_ff @(posedge hclk) begin
    fabric_reset <= !hresetn;
  end

  // Hold the address phase while the request is high.
  // After hresetn the fields can change one hclk cycle after the request falls. The sample half
  // takes a request at most three sclk edges after it falls, so it never takes a changing field,
  // because the hclk period is longer than three sclk periods.
  always_ff @(posedge hclk) begin
    if (accept && !address_error) begin
      bridge_address <= ahb_haddr[9:2];
      bridge_write   <= ahb_hwrite;
    end
  end

  // Hold the write data while the request is high
  assign write_data_enable = state == DATA && bridge_write;

  rsmp_clock_gate u_write_data_clock_gate (
    .clk         (hclk),
    .enable      (write_data_enable),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bridge_write_data <= ahb_hwdata;
  end

  // Take the read data when the acknowledge returns, zero otherwise
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && complete && !sample_in_reset && !bridge_write) begin
      ahb_hrdata <= bridge_read_data;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
