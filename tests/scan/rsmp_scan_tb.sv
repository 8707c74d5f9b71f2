// Scan shift check

`timescale 1ns / 1ps

module rsmp_scan_tb;

  localparam realtime PERIOD = 5.0;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // Run hclk a third of a period behind sclk and change the pins after both
  // edges. A chain that passed from an sclk flip-flop to an hclk flip-flop
  // would then lose a stage and show the wrong length.
  localparam realtime HCLK_LAG = PERIOD / 3.0;
  localparam realtime DRIVE_POINT = 1.0;

  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [1:0]  dout_valid;
  logic [4:0]  dout_tag0;
  logic [4:0]  dout_tag1;
  logic [15:0] dout_i0;
  logic [15:0] dout_q0;
  logic [15:0] dout_i1;
  logic [15:0] dout_q1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        tbus_n_sync;
  logic [47:0] tbus_n_time;

  rsmp dut (
    .sclk          (sclk),
    .srst_n        (1'b1),
    .din_valid     (1'b0),
    .din_tag       (5'd0),
    .din_i0        (16'd0),
    .din_q0        (16'd0),
    .din_i1        (16'd0),
    .din_q1        (16'd0),
    .dout_valid    (dout_valid),
    .dout_tag0     (dout_tag0),
    .dout_tag1     (dout_tag1),
    .dout_i0       (dout_i0),
    .dout_q0       (dout_q0),
    .dout_i1       (dout_i1),
    .dout_q1       (dout_q1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tbus_s_sync   (1'b0),
    .tbus_s_time   (48'd0),
    .tbus_n_sync   (tbus_n_sync),
    .tbus_n_time   (tbus_n_time),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clocks
  initial begin
    forever begin
      #(PERIOD / 2.0);
      sclk = 1'b1;
      #(PERIOD / 2.0);
      sclk = 1'b0;
    end
  end

  initial begin
    #(HCLK_LAG);
    forever begin
      #(PERIOD / 2.0);
      hclk = 1'b1;
      #(PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // Pattern in and out, one entry per shift cycle
  logic [15:0] shifted_in[MAX_CYCLES];
  logic [15:0] shifted_out[MAX_CYCLES];

  initial begin
    int seed;
    int cycles;
    int expected_length[CHAINS];
    int measured_length[CHAINS];
    int passed;
    int failed;

    seed = 1;
    cycles = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    foreach (expected_length[chain]) begin
      expected_length[chain] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $fatal(1, "scan: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES - 1);
    end
    $display("scan: seed %0d, %0d shift cycles at %0.1f ns on both clocks", seed, cycles, PERIOD);

    // Drive a random pattern into every chain and record what leaves it
    #(DRIVE_POINT);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shifted_out[cycle] = scan_out;
      shifted_in[cycle] = 16'($random(seed));
      scan_in = shifted_in[cycle];
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
      #(PERIOD);
    end
    shifted_out[cycles] = scan_out;

    // A chain of length L shows its first known bit after L edges, because
    // every flip-flop starts unknown. Each stage inverts, since the scan
    // flip-flop has QN alone.
    passed = 0;
    failed = 0;
    foreach (expected_length[chain]) begin
      int length;
      int mismatches;
      int first_mismatch;
      logic inversion;

      measured_length[chain] = -1;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if (!$isunknown(shifted_out[cycle][chain])) begin
          measured_length[chain] = cycle;
          break;
        end
      end

      length = expected_length[chain];
      if (length < 1 || length > cycles - 16) begin
        $display("scan: FAIL chain %0d has no usable recorded length (%0d)", chain, length);
        failed += 2;
        continue;
      end

      if (measured_length[chain] == length) begin
        $display("scan: pass chain %0d length %0d", chain, length);
        passed++;
      end else begin
        $display("scan: FAIL chain %0d length %0d, recorded %0d", chain, measured_length[chain], length);
        failed++;
      end

      inversion = length % 2;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ inversion)) begin
          if (mismatches == 0) begin
            first_mismatch = cycle;
          end
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("scan: pass chain %0d shifts %0d bits %s", chain, cycles - length + 1,
                 inversion ? "inverted" : "true");
        passed++;
      end else begin
        $display("scan: FAIL chain %0d, %0d of %0d bits differ, first at cycle %0d", chain, mismatches,
                 cycles - length + 1, first_mismatch);
        failed++;
      end
    end

    $display("result: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
