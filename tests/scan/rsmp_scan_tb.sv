// Scan shift check

`timescale 1ns / 1ps

module rsmp_scan_tb;

  localparam realtime PERIOD = 5.0;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CODE_BITS = 12;
  localparam int CHAIN_BITS = $clog2(CHAINS);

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

  // Flip-flop outputs in listed order, from the chain view
  rsmp_scan_probes probes ();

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

  // Flip-flop outputs after each order pattern. Pattern 0 is all zeros and 1 all ones, and 2 + k
  // puts bit k of a code into every flip-flop, where the code holds the position in its low
  // bits and the chain above them. The chain bits tell a swap between two chains at the same
  // position.
  logic [MAX_LENGTH-1:0] captured[CHAINS][MAX_CODE_BITS + CHAIN_BITS + 2];
  logic zero_at[MAX_LENGTH];

  function automatic logic order_bit(int pattern, int position, int chain, int code_bits);
    int code;
    if (pattern < 2) begin
      return pattern[0];
    end
    code = position | (chain << code_bits);
    return code[pattern - 2];
  endfunction

  initial begin
    int seed;
    int cycles;
    int expected_length[CHAINS];
    int measured_length[CHAINS];
    int inverters[CHAINS];
    int longest;
    int code_bits;
    int passed;
    int failed;

    seed = 1;
    cycles = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    longest = 1;
    foreach (expected_length[chain]) begin
      expected_length[chain] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $fatal(1, "scan: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES - 1);
    end
    if (longest > probes.LONGEST || longest > MAX_LENGTH) begin
      $fatal(1, "scan: the longest chain has %0d flip-flops, the probes hold %0d", longest, probes.LONGEST);
    end
    code_bits = longest > 1 ? $clog2(longest) : 1;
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

    // Load the order patterns, each one the length of the longest chain, and read every listed
    // flip-flop after it
    $display("scan: loading %0d order patterns of %0d cycles", code_bits + CHAIN_BITS + 2, longest);
    for (int pattern = 0; pattern < code_bits + CHAIN_BITS + 2; pattern++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        int position;
        position = longest - 1 - cycle;
        foreach (expected_length[chain]) begin
          scan_in[chain] = position < expected_length[chain] ? order_bit(pattern, position, chain, code_bits) : 1'b0;
        end
        #(PERIOD);
      end
      foreach (expected_length[chain]) begin
        captured[chain][pattern] = MAX_LENGTH'(probes.stage[chain]);
      end
    end

    // A chain of length L shows its first known bit after L edges, because
    // every flip-flop starts unknown. Each stage inverts, since the scan
    // flip-flop has QN alone.
    passed = 0;
    failed = 0;
    foreach (expected_length[chain]) begin
      int length;
      int mismatches;
      int first_mismatch;
      int misplaced;
      int unknown;
      int stuck;
      int first_position;
      int first_chain;
      int first_code;
      string first_reading;
      int first_inverter;
      int complements;
      logic polarity;
      logic inversion;
      logic last_polarity;
      logic port_polarity;

      length = expected_length[chain];
      if (length < 1 || length > cycles - 16) begin
        $display("scan: FAIL chain %0d has no usable listed length (%0d)", chain, length);
        failed += 3;
        continue;
      end

      measured_length[chain] = -1;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if (!$isunknown(shifted_out[cycle][chain])) begin
          measured_length[chain] = cycle;
          break;
        end
      end
      if (measured_length[chain] == length) begin
        $display("scan: pass chain %0d length %0d", chain, length);
        passed++;
      end else begin
        $display("scan: FAIL chain %0d length %0d, listed %0d", chain, measured_length[chain], length);
        failed++;
      end

      // Decode each flip-flop's chain and position from its outputs, against its own output for the all-zero
      // pattern
      misplaced = 0;
      unknown = 0;
      stuck = 0;
      first_position = -1;
      first_code = -1;
      zero_at = '{default: 1'bx};
      for (int position = 0; position < length; position++) begin
        logic zero;
        logic known;
        int code;

        zero = captured[chain][0][position];
        known = !$isunknown(zero) && !$isunknown(captured[chain][1][position]);
        code = 0;
        for (int bit_index = 0; bit_index < code_bits + CHAIN_BITS; bit_index++) begin
          known &= !$isunknown(captured[chain][bit_index + 2][position]);
          code |= int'(captured[chain][bit_index + 2][position] ^ zero) << bit_index;
        end
        if (!known) begin
          unknown++;
        end else if (captured[chain][1][position] === zero) begin
          stuck++;
        end else begin
          if (code >> code_bits == chain && code % (1 << code_bits) < length) begin
            zero_at[code % (1 << code_bits)] = zero;
          end
          if (code == position + (chain << code_bits)) begin
            continue;
          end
          misplaced++;
        end
        if (first_position < 0) begin
          first_position = position;
          first_chain = code >> code_bits;
          first_code = code % (1 << code_bits);
          first_reading = !known ? "reads unknown" : stuck > 0 ? "does not shift" : "";
        end
      end

      // Count the inverters between stages in shift order, where a stage keeps the polarity of the
      // one before it under the all-zero pattern
      inverters[chain] = 0;
      first_inverter = -1;
      polarity = 1'b1;
      for (int position = 0; position < length; position++) begin
        if ($isunknown(zero_at[position])) begin
          polarity = !polarity;
        end else begin
          if (zero_at[position] !== polarity) begin
            inverters[chain]++;
            if (first_inverter < 0) begin
              first_inverter = position;
            end
          end
          polarity = !zero_at[position];
        end
      end
      last_polarity = (length + inverters[chain]) % 2;

      if (misplaced + unknown + stuck == 0) begin
        $display("scan: pass chain %0d order, %0d flip-flops in listed order", chain, length);
        passed++;
      end else begin
        $display("scan: FAIL chain %0d order, %0d of %0d flip-flops out of listed order, %0d unknown, %0d not shifting",
                 chain, misplaced, length, unknown, stuck);
        if (first_reading != "") begin
          $display("scan: chain %0d lists %s at position %0d, which %s", chain,
                   probes.names[chain][first_position], first_position, first_reading);
        end else if (first_chain < CHAINS && first_code < expected_length[first_chain]) begin
          $display("scan: chain %0d lists %s at position %0d, but it sits on chain %0d at position %0d, where the view lists %s",
                   chain, probes.names[chain][first_position], first_position, first_chain, first_code,
                   probes.names[first_chain][first_code]);
        end else begin
          $display("scan: chain %0d lists %s at position %0d, which reads chain %0d position %0d, beyond the chains",
                   chain, probes.names[chain][first_position], first_position, first_chain, first_code);
        end
        failed++;
      end

      // Hold every flip-flop to the polarity of the view, in which each stage inverts and nothing
      // else on the chain does
      if (unknown + stuck > 0) begin
        $display("scan: FAIL chain %0d polarity, not known while flip-flops read unknown or do not shift", chain);
        failed++;
      end else if (inverters[chain] == 0) begin
        $display("scan: pass chain %0d polarity, no inverter between flip-flops", chain);
        passed++;
      end else begin
        $display("scan: FAIL chain %0d polarity, %0d inverter%s between flip-flops, first in front of %s at position %0d",
                 chain, inverters[chain], inverters[chain] == 1 ? "" : "s", probes.names[chain][first_inverter],
                 first_inverter);
        failed++;
      end

      // Compare every bit at scan_out with the bit put in L cycles before, inverted when L is odd as
      // the view gives. The port must also keep the polarity of the last flip-flop, which the order
      // patterns gave, so an inverter after it fails even where one between flip-flops undoes it.
      inversion = length % 2;
      mismatches = 0;
      complements = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ inversion)) begin
          if (mismatches == 0) begin
            first_mismatch = cycle;
          end
          mismatches++;
        end
        if (shifted_out[cycle][chain] === (shifted_in[cycle - length][chain] ^ !inversion)) begin
          complements++;
        end
      end
      if (mismatches > 0 && complements < cycles - length + 1) begin
        $display("scan: FAIL chain %0d at scan_out[%0d], %0d of %0d bits differ, first at cycle %0d", chain, chain,
                 mismatches, cycles - length + 1, first_mismatch);
        failed++;
      end else begin
        string shown;
        port_polarity = mismatches == 0 ? inversion : !inversion;
        shown = $sformatf("chain %0d shifts %0d bits %s at scan_out[%0d]", chain, cycles - length + 1,
                          port_polarity ? "inverted" : "true", chain);
        if (port_polarity != inversion) begin
          shown = {shown, $sformatf(" where the view gives %s", inversion ? "inverted" : "true")};
        end
        if (unknown + stuck == 0 && port_polarity != last_polarity) begin
          $display("scan: FAIL %s, through an inverter after its last flip-flop %s", shown,
                   probes.names[chain][length - 1]);
          failed++;
        end else if (port_polarity != inversion) begin
          $display("scan: FAIL %s, through %0d inverter%s between flip-flops", shown,
                   inverters[chain], inverters[chain] == 1 ? "" : "s");
          failed++;
        end else begin
          $display("scan: pass %s", shown);
          passed++;
        end
      end
    end

    $display("result: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
