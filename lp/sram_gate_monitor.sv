// SRAM clock gate monitor

`timescale 1ns / 1ps

module rsmp_lp_gate_tb;

  localparam int TAPS = 9;
  localparam int MAX_MISMATCHES = 20;
  localparam int PROGRESS_EDGES = 2000;

  // Run the locked testbench as it is
  rsmp_tb tb ();

  // Per-bank counts, each written by its own bank's process
  longint checked_cycles [TAPS];
  longint read_pulses    [TAPS];
  longint write_pulses   [TAPS];
  int     mismatches     [TAPS];

  initial begin
    for (int bank = 0; bank < TAPS; bank++) begin
      checked_cycles[bank] = 0;
      read_pulses[bank] = 0;
      write_pulses[bank] = 0;
      mismatches[bank] = 0;
    end
  end

  function automatic longint total_checked();
    longint total;
    total = 0;
    for (int bank = 0; bank < TAPS; bank++) begin
      total += checked_cycles[bank];
    end
    return total;
  endfunction

  function automatic int total_mismatches();
    int total;
    total = 0;
    for (int bank = 0; bank < TAPS; bank++) begin
      total += mismatches[bank];
    end
    return total;
  endfunction

  // Number the rising edges of sclk as the locked testbench does
  wire    sclk = tb.dut.sclk;
  wire    scan_en = tb.dut.scan_en;
  longint edge_number = 0;

  always @(posedge sclk) begin
    edge_number <= edge_number + 1;
  end

  // Report progress
  always @(negedge sclk) begin
    if (edge_number > 0 && edge_number % PROGRESS_EDGES == 0) begin
      $display("gate monitor: edge %0d, %0d bank cycles checked, %0d mismatches", edge_number, total_checked(),
               total_mismatches());
    end
  end

  for (genvar bank = 0; bank < TAPS; bank++) begin : gen_monitor

    // Bank inputs and the SRAM's own clock pins
    wire       valid     = tb.dut.gen_bank[bank].u_bank.valid;
    wire [4:0] tag       = tb.dut.gen_bank[bank].u_bank.tag;
    wire       restart   = tb.dut.gen_bank[bank].u_bank.restart;
    wire       rst       = tb.dut.gen_bank[bank].u_bank.rst;
    wire       read_pin  = tb.dut.gen_bank[bank].u_bank.u_sram.u_macro.rclk;
    wire       write_pin = tb.dut.gen_bank[bank].u_bank.u_sram.u_macro.wclk;

    // Slots held in the bank, one and two cycles behind its input
    logic       held_valid [1:2];
    logic [4:0] held_tag   [1:2];
    logic       pipeline_known = 1'b0;

    // Expectation for the coming rising edge, and what it was made from
    logic       judged = 1'b0;
    logic       expect_read;
    logic       expect_write;
    logic       slot_valid;
    logic [4:0] slot_tag;
    logic       slot_restart;
    logic       ahead_valid [1:2];
    logic [4:0] ahead_tag   [1:2];
    logic       slot_scan;

    int read_rises = 0;
    int write_rises = 0;

    always @(posedge read_pin) begin
      read_rises++;
    end

    always @(posedge write_pin) begin
      write_rises++;
    end

    function automatic string context_text();
      string slot;
      string ahead;
      slot = $sformatf("slot valid %b tag %0d restart %b", slot_valid, slot_tag, slot_restart);
      ahead = $sformatf("one ahead valid %b tag %0d, two ahead valid %b tag %0d", ahead_valid[1], ahead_tag[1],
                        ahead_valid[2], ahead_tag[2]);
      return $sformatf("%s, %s, scan_en %b", slot, ahead, slot_scan);
    endfunction

    function automatic string pulses_text(int count);
      return count == 0 ? "no pulse" : count == 1 ? "one pulse" : $sformatf("%0d pulses", count);
    endfunction

    function automatic void mismatch(string pin, logic expected, int observed);
      mismatches[bank]++;
      $error("gate monitor: bank %0d, edge %0d: %s clock expected %s, observed %s (%s)", bank, edge_number, pin,
             pulses_text(int'(expected)), pulses_text(observed), context_text());
      if (mismatches[bank] >= MAX_MISMATCHES) begin
        $display("BENCH FAIL: gate monitor stopped after %0d mismatches in bank %0d", mismatches[bank], bank);
        $finish;
      end
    endfunction

    always @(negedge sclk) begin
      // Judge the pulses of the rising edge just passed
      if (judged) begin
        checked_cycles[bank]++;
        read_pulses[bank] += read_rises;
        write_pulses[bank] += write_rises;
        if (read_rises != int'(expect_read)) begin
          mismatch("read", expect_read, read_rises);
        end
        if (write_rises != int'(expect_write)) begin
          mismatch("write", expect_write, write_rises);
        end
      end
      read_rises = 0;
      write_rises = 0;

      // Take the slot that the coming edge samples, and the two slots ahead of it
      slot_valid = valid;
      slot_tag = tag;
      slot_restart = restart;
      slot_scan = scan_en;
      ahead_valid = held_valid;
      ahead_tag = held_tag;

      // Predict both pins. The read serves the slot at the input, the write the slot two ahead
      // of it, whose accumulator is then valid.
      judged = pipeline_known;
      if (pipeline_known) begin
        if ($isunknown(slot_valid) || $isunknown(slot_scan)
            || (slot_valid && ($isunknown(slot_tag) || $isunknown(slot_restart)))) begin
          mismatches[bank]++;
          $error("gate monitor: bank %0d, edge %0d: unknown input (%s)", bank, edge_number + 1, context_text());
          judged = 1'b0;
        end
        expect_read = slot_scan
                      || (slot_valid && !slot_restart
                          && !(ahead_valid[1] && ahead_tag[1] == slot_tag)
                          && !(ahead_valid[2] && ahead_tag[2] == slot_tag));
        expect_write = slot_scan
                       || (ahead_valid[2]
                           && !(ahead_valid[1] && ahead_tag[1] == ahead_tag[2])
                           && !(slot_valid && slot_tag == ahead_tag[2]));
      end

      // Move the slots along at the coming edge. The domain reset empties the bank, and the first
      // reset seen makes the held slots known.
      if (rst === 1'b1) begin
        held_valid[1] = 1'b0;
        held_valid[2] = 1'b0;
        pipeline_known = 1'b1;
      end else begin
        held_valid[2] = held_valid[1];
        held_tag[2] = held_tag[1];
        held_valid[1] = slot_valid;
        held_tag[1] = slot_tag;
      end
    end

  end

  // Summarize each bank, then give the verdict last, because the sign-off bench reads the last line
  final begin
    bit complete;
    complete = 1'b1;
    for (int bank = 0; bank < TAPS; bank++) begin
      $display("gate monitor: bank %0d, %0d cycles checked, %0d read pulses, %0d write pulses, %0d mismatches", bank,
               checked_cycles[bank], read_pulses[bank], write_pulses[bank], mismatches[bank]);
      if (checked_cycles[bank] == 0) begin
        complete = 1'b0;
      end
    end
    if (total_mismatches() != 0) begin
      $display("BENCH FAIL: gate monitor found %0d mismatches", total_mismatches());
    end else if (!complete) begin
      $display("BENCH FAIL: gate monitor checked no cycle in some bank");
    end else if (tb.error_count != 0 || $realtime >= tb.WATCHDOG_NS) begin
      $display("gate monitor: no mismatch, but the locked testbench did not pass");
    end else begin
      $display("gate monitor: no mismatch in %0d bank cycles", total_checked());
      $display("BENCH PASS");
    end
  end

endmodule
