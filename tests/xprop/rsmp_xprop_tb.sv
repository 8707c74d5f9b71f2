// Four-state reset check

`timescale 1ns / 1fs

module rsmp_xprop_tb;

  real sclk_period = 0.90422;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam int HRESET_CYCLES = 8;
  localparam int SRST_CYCLES = 12;
  localparam int STROBE_GAP = 37;
  localparam int AHB_TIMEOUT = 64;
  localparam int RUN_CYCLES = 800;

  // The sample domain reaches its port registers on the third sclk edge
  // after srst_n falls: two synchronizer stages, then the reset itself.
  localparam int SRST_EDGES = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] ARM = 12'h00C;
  localparam logic [11:0] ENABLE_PENDING = 12'h014;
  localparam logic [11:0] ENABLE_ACTIVE = 12'h018;
  localparam logic [11:0] EVENT_COUNT = 12'h01C;
  localparam logic [11:0] SYNC_TIME_LO = 12'h020;
  localparam logic [11:0] SYNC_TIME_HI = 12'h024;
  localparam logic [11:0] ARM_TIME_LO = 12'h028;
  localparam logic [11:0] ARM_TIME_HI = 12'h02C;
  localparam logic [11:0] RATE_PENDING = 12'h100;
  localparam logic [11:0] RATE_ACTIVE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5253_4D50;
  localparam logic [31:0] CHANNELS = (32'd1 << 5) | (32'd1 << 17);
  localparam logic [31:0] RATE_RESET = 32'h8000_0000;

  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic        srst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        din_valid = 1'b1;
  logic [4:0]  din_tag = '0;
  logic [15:0] din_i0 = '0;
  logic [15:0] din_q0 = '0;
  logic [15:0] din_i1 = '0;
  logic [15:0] din_q1 = '0;
  logic [1:0]  dout_valid;
  logic [4:0]  dout_tag0;
  logic [4:0]  dout_tag1;
  logic [15:0] dout_i0;
  logic [15:0] dout_q0;
  logic [15:0] dout_i1;
  logic [15:0] dout_q1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        tbus_s_sync = 1'b0;
  logic [47:0] tbus_s_time = '0;
  logic        tbus_n_sync;
  logic [47:0] tbus_n_time;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rsmp dut (
    .sclk          (sclk),
    .srst_n        (srst_n),
    .din_valid     (din_valid),
    .din_tag       (din_tag),
    .din_i0        (din_i0),
    .din_q0        (din_q0),
    .din_i1        (din_i1),
    .din_q1        (din_q1),
    .dout_valid    (dout_valid),
    .dout_tag0     (dout_tag0),
    .dout_tag1     (dout_tag1),
    .dout_i0       (dout_i0),
    .dout_q0       (dout_q0),
    .dout_i1       (dout_i1),
    .dout_q1       (dout_q1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tbus_s_sync   (tbus_s_sync),
    .tbus_s_time   (tbus_s_time),
    .tbus_n_sync   (tbus_n_sync),
    .tbus_n_time   (tbus_n_time),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Check bookkeeping
  string port_names[] = '{"dout_valid", "dout_tag0", "dout_tag1", "dout_i0", "dout_q0", "dout_i1", "dout_q1",
                          "tbus_n_sync", "tbus_n_time", "scan_out", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};
  string       check_names[$];
  int unsigned samples[string];
  int unsigned failures[string];
  string       first_failure[string];

  function automatic void declare(string name);
    check_names.push_back(name);
    samples[name] = 0;
    failures[name] = 0;
  endfunction

  function automatic void observe(string name, bit ok, string detail);
    if (!samples.exists(name)) begin
      $error("xprop: undeclared check %s", name);
      declare(name);
      failures[name]++;
    end
    samples[name]++;
    if (!ok) begin
      if (failures[name] == 0) begin
        first_failure[name] = $sformatf("at %0.3f ns, %s", $realtime, detail);
        $display("xprop: FAIL %s %s", name, first_failure[name]);
      end
      failures[name]++;
    end
  endfunction

  // Random stimulus from one seed
  int random_state = 1;

  function automatic logic [31:0] random_word();
    return $random(random_state);
  endfunction

  // Clocks, with hclk at a seed-dependent phase
  realtime hclk_offset = -1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", sclk_period)) begin
      $display("xprop: sclk period %0.5f ns", sclk_period);
    end
    #(sclk_period / 2.0);
    forever begin
      sclk = 1'b1;
      #(sclk_period / 2.0);
      sclk = 1'b0;
      #(sclk_period / 2.0);
    end
  end

  initial begin
    wait (hclk_offset >= 0.0);
    #(hclk_offset);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Count edges since power-up
  int sclk_edges = 0;
  int hclk_edges = 0;

  always @(posedge sclk) begin
    sclk_edges++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  // Drive slots, strobes and the time count half a cycle after each sclk edge
  always @(negedge sclk) begin
    din_valid = 1'b1;
    din_tag = 5'(random_word());
    din_i0 = 16'(random_word());
    din_q0 = 16'(random_word());
    din_i1 = 16'(random_word());
    din_q1 = 16'(random_word());
    scan_in = 16'(random_word());
    tbus_s_time = tbus_s_time + 48'd1;
    tbus_s_sync = sclk_edges % STROBE_GAP == 5;
  end

  // Phases of the run
  typedef enum int {
    RESET_PENDING,
    IN_RESET,
    AFTER_RESET
  } phase_type;

  phase_type phase = RESET_PENDING;
  int        reset_edge = 0;
  bit        second_reset_done = 1'b0;

  always @(posedge sclk or posedge hclk) begin
    if (phase == RESET_PENDING && sclk_edges - reset_edge >= SRST_EDGES && hclk_edges >= 1) begin
      phase = IN_RESET;
      $display("xprop: %0.3f ns, reset has acted, checking every output", $realtime);
    end
  end

  // Outputs of the sample domain, half a cycle after each sclk edge
  int lane_samples[2] = '{0, 0};

  always @(negedge sclk) begin
    if (phase != RESET_PENDING) begin
      string when;
      when = phase == IN_RESET ? "in reset" : "after reset";
      observe({"dout_valid known ", when}, !$isunknown(dout_valid), $sformatf("dout_valid = %b", dout_valid));
      observe({"dout_tag0 known ", when}, !$isunknown(dout_tag0), $sformatf("dout_tag0 = %b", dout_tag0));
      observe({"dout_tag1 known ", when}, !$isunknown(dout_tag1), $sformatf("dout_tag1 = %b", dout_tag1));
      observe({"dout_i0 known ", when}, !$isunknown(dout_i0), $sformatf("dout_i0 = %b", dout_i0));
      observe({"dout_q0 known ", when}, !$isunknown(dout_q0), $sformatf("dout_q0 = %b", dout_q0));
      observe({"dout_i1 known ", when}, !$isunknown(dout_i1), $sformatf("dout_i1 = %b", dout_i1));
      observe({"dout_q1 known ", when}, !$isunknown(dout_q1), $sformatf("dout_q1 = %b", dout_q1));
      observe({"tbus_n_sync known ", when}, !$isunknown(tbus_n_sync), $sformatf("tbus_n_sync = %b", tbus_n_sync));
      observe({"tbus_n_time known ", when}, !$isunknown(tbus_n_time), $sformatf("tbus_n_time = %h", tbus_n_time));
      observe({"scan_out known ", when}, !$isunknown(scan_out), $sformatf("scan_out = %b", scan_out));
    end

    if (phase == IN_RESET && !srst_n) begin
      observe("dout zero in reset",
              {dout_valid, dout_tag0, dout_tag1, dout_i0, dout_q0, dout_i1, dout_q1} === '0,
              $sformatf("dout_valid = %b, dout_tag0 = %b", dout_valid, dout_tag0));
    end

    if (phase == AFTER_RESET) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [36:0] lane_bits;
        lane_bits = lane == 0 ? {dout_tag0, dout_i0, dout_q0} : {dout_tag1, dout_i1, dout_q1};
        if (dout_valid[lane] === 1'b0) begin
          observe($sformatf("lane %0d zero when not valid", lane), lane_bits === '0,
                  $sformatf("tag, i, q = %h", lane_bits));
        end else if (dout_valid[lane] === 1'b1) begin
          lane_samples[lane]++;
        end
      end
      if (second_reset_done) begin
        observe("no output after srst_n in mid-traffic", dout_valid === 2'b00,
                $sformatf("dout_valid = %b", dout_valid));
      end
    end
  end

  // Outputs of the fabric domain, half a cycle after each hclk edge
  always @(negedge hclk) begin
    if (phase != RESET_PENDING) begin
      string when;
      when = phase == IN_RESET ? "in reset" : "after reset";
      observe({"ahb_hreadyout known ", when}, !$isunknown(ahb_hreadyout), $sformatf("ahb_hreadyout = %b", ahb_hreadyout));
      observe({"ahb_hresp known ", when}, !$isunknown(ahb_hresp), $sformatf("ahb_hresp = %b", ahb_hresp));
      observe({"ahb_hrdata known ", when}, !$isunknown(ahb_hrdata), $sformatf("ahb_hrdata = %h", ahb_hrdata));
    end
  end

  // Run one AHB transfer from the drive point, 1 ns after an hclk edge
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                              output logic response, output logic [31:0] read_data, input bit at_once = 1'b0);
    logic ready;
    if (!at_once) begin
      @(posedge hclk);
      #1.0;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : random_word();
    response = 1'bx;
    read_data = 'x;
    for (int cycle = 0; cycle < AHB_TIMEOUT; cycle++) begin
      #(HCLK_PERIOD - 2.0);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      #1.0;
      if (ready === 1'b1) begin
        $display("xprop: %0.3f ns, %s %h %s", $realtime, write ? "write" : "read", address,
                 response === 1'b1 ? "ERROR" : response === 1'b0 ? "OKAY" : "unknown response");
        return;
      end
    end
    $display("xprop: %0.3f ns, access to %h never completed", $realtime, address);
    response = 1'bx;
  endtask

  task automatic write_register(string name, logic [11:0] address, logic [31:0] value);
    logic response;
    logic [31:0] read_data;
    ahb_transfer(address, 1'b1, value, response, read_data);
    observe(name, response === 1'b0, $sformatf("response %b", response));
  endtask

  task automatic read_register(string name, logic [11:0] address, logic [31:0] expected, bit compare);
    logic response;
    logic [31:0] read_data;
    ahb_transfer(address, 1'b0, '0, response, read_data);
    observe(name, response === 1'b0 && !$isunknown(read_data) && (!compare || read_data === expected),
            $sformatf("response %b, data %h", response, read_data));
  endtask

  task automatic expect_error(string name, logic [11:0] address, bit at_once);
    logic response;
    logic [31:0] read_data;
    ahb_transfer(address, 1'b0, '0, response, read_data, at_once);
    observe(name, response === 1'b1, $sformatf("response %b", response));
  endtask

  // Writable registers, each with its reset value and the value written before the mid-traffic
  // reset. They are written in table order.
  typedef struct {
    string       name;
    logic [11:0] address;
    logic [31:0] reset_value;
    bit          write;
    logic [31:0] written_value;
  } register_type;

  register_type writable[$];

  // Readbacks of the table, one check per register name for each
  typedef enum int {
    WRITTEN,
    FIRST_RESET,
    MID_TRAFFIC_RESET
  } readback_type;

  string readback_checks[3] = '{" holds the written value", " reads its reset value after the first srst_n",
                                " reads its reset value after srst_n in mid-traffic"};

  function automatic void writable_register(string name, logic [11:0] address, logic [31:0] reset_value,
                                            logic [31:0] written_value, bit write = 1'b1);
    writable.push_back('{name, address, reset_value, write, written_value});
    foreach (readback_checks[index]) begin
      string check;
      if (index == WRITTEN && !write) begin
        continue;
      end
      check = {name, readback_checks[index]};
      if (!samples.exists(check)) begin
        declare(check);
      end
    end
  endfunction

  // Read every writable register and compare it with its reset value or the value written
  task automatic read_writable(readback_type readback);
    foreach (writable[index]) begin
      logic response;
      logic [31:0] read_data;
      logic [31:0] expected;
      if (readback == WRITTEN && !writable[index].write) begin
        continue;
      end
      expected = readback == WRITTEN ? writable[index].written_value : writable[index].reset_value;
      ahb_transfer(writable[index].address, 1'b0, '0, response, read_data);
      observe({writable[index].name, readback_checks[readback]},
              response === 1'b0 && read_data === expected,
              $sformatf("%s at %h, response %b, data %h, expected %h", writable[index].name,
                        writable[index].address, response, read_data, expected));
    end
  endtask

  // Main sequence
  initial begin
    int seed;
    int passed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    repeat (8) void'(random_word());
    hclk_offset = real'(random_word() & 32'hFFF) / 4096.0 * HCLK_PERIOD;

    foreach (port_names[index]) begin
      declare({port_names[index], " known in reset"});
      declare({port_names[index], " known after reset"});
    end
    declare("dout zero in reset");
    declare("lane 0 zero when not valid");
    declare("lane 1 zero when not valid");
    declare("ERROR while only srst_n is low");
    declare("ERROR in the first hclk cycle after srst_n");
    declare("ID reads back");
    declare("configuration writes OKAY");
    declare("RATE_PENDING reads back");
    declare("ENABLE_ACTIVE after the sync event");
    declare("status registers read known");
    declare("lane 0 carried samples");
    declare("lane 1 carried samples");
    declare("no output after srst_n in mid-traffic");
    declare("ENABLE_ACTIVE clear after srst_n");

    // List the writable registers. ARM comes last, once ARM_TIME_EN and an ARM_TIME far ahead of
    // the time count keep every strobe from qualifying, so that the armed channels stay armed.
    writable_register("ARM_TIME_LO", ARM_TIME_LO, '0, 32'hA5A5_5A5A);
    writable_register("ARM_TIME_HI", ARM_TIME_HI, '0, 32'h0000_4C3B);
    writable_register("CTRL", CTRL, '0, 32'h0000_010B);
    for (int channel = 0; channel < 32; channel++) begin
      writable_register("RATE_PENDING", RATE_PENDING + 12'(4 * channel), RATE_RESET,
                        RATE_RESET | (32'(channel) << 24) | 32'h005A_A55A);
    end
    writable_register("ENABLE_PENDING", ENABLE_PENDING, '0, 32'h3C3C_C3C3);
    writable_register("ARM", ARM, '0, 32'h0F0F_F0F0);

    $display("xprop: seed %0d, hclk offset %0.3f ns, both resets low", seed, hclk_offset);

    // Release hresetn after an hclk edge while srst_n stays low, and access in the first cycle
    repeat (HRESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    $display("xprop: %0.3f ns, hresetn released", $realtime);
    expect_error("ERROR while only srst_n is low", ID, 1'b1);

    // Release srst_n and access in the first hclk cycle after it
    wait (hclk_edges >= SRST_CYCLES);
    @(posedge hclk);
    #1.0;
    srst_n = 1'b1;
    phase = AFTER_RESET;
    $display("xprop: %0.3f ns, srst_n released", $realtime);
    expect_error("ERROR in the first hclk cycle after srst_n", ID, 1'b1);

    // Read the identifier and every writable register at its reset value
    repeat (6) @(posedge hclk);
    read_register("ID reads back", ID, ID_VALUE, 1'b1);
    $display("xprop: %0.3f ns, reading %0d writable registers after the first srst_n", $realtime, writable.size());
    read_writable(FIRST_RESET);

    // Configure two channels and arm them for the next strobe
    write_register("configuration writes OKAY", CTRL, 32'd2);
    write_register("configuration writes OKAY", RATE_PENDING + 12'd20, 32'hF000_0000);
    write_register("configuration writes OKAY", ENABLE_PENDING, CHANNELS);
    write_register("configuration writes OKAY", ARM, CHANNELS);
    read_register("RATE_PENDING reads back", RATE_PENDING + 12'd20, 32'hF000_0000, 1'b1);

    // Let a strobe load the channels, then read the status
    repeat (3 * STROBE_GAP) @(posedge sclk);
    read_register("ENABLE_ACTIVE after the sync event", ENABLE_ACTIVE, CHANNELS, 1'b1);
    read_register("status registers read known", EVENT_COUNT, '0, 1'b0);
    read_register("status registers read known", SYNC_TIME_LO, '0, 1'b0);
    read_register("status registers read known", SYNC_TIME_HI, '0, 1'b0);
    read_register("status registers read known", RATE_ACTIVE + 12'd20, 32'hF000_0000, 1'b1);
    read_register("status registers read known", RATE_ACTIVE + 12'd68, 32'h8000_0000, 1'b1);

    // Keep the slots going while the two channels produce outputs
    $display("xprop: %0.3f ns, channels 5 and 17 running", $realtime);
    repeat (RUN_CYCLES) @(posedge sclk);
    observe("lane 0 carried samples", lane_samples[0] > 0, "lane 0 never valid");
    observe("lane 1 carried samples", lane_samples[1] > 0, "lane 1 never valid");
    $display("xprop: %0.3f ns, %0d samples on lane 0, %0d on lane 1", $realtime, lane_samples[0],
             lane_samples[1]);

    // Move every writable register off its reset value and read it back
    $display("xprop: %0.3f ns, writing %0d writable registers", $realtime, writable.size());
    foreach (writable[index]) begin
      if (writable[index].write) begin
        write_register("configuration writes OKAY", writable[index].address, writable[index].written_value);
      end
    end
    read_writable(WRITTEN);

    // Reset the sample domain alone in mid-traffic. Every channel must come out disabled.
    @(posedge hclk);
    #1.3;
    srst_n = 1'b0;
    reset_edge = sclk_edges;
    phase = RESET_PENDING;
    $display("xprop: %0.3f ns, srst_n asserted in mid-traffic", $realtime);
    repeat (SRST_CYCLES) @(posedge hclk);
    #(sclk_period / 3.0);
    srst_n = 1'b1;
    phase = AFTER_RESET;
    second_reset_done = 1'b1;
    $display("xprop: %0.3f ns, srst_n released", $realtime);
    repeat (10) @(posedge hclk);
    read_register("ENABLE_ACTIVE clear after srst_n", ENABLE_ACTIVE, '0, 1'b1);
    $display("xprop: %0.3f ns, reading %0d writable registers after srst_n", $realtime, writable.size());
    read_writable(MID_TRAFFIC_RESET);
    repeat (STROBE_GAP * 3) @(posedge sclk);

    // Report
    passed = 0;
    failed = 0;
    foreach (check_names[index]) begin
      string name;
      name = check_names[index];
      if (samples[name] == 0) begin
        $display("xprop: FAIL %s, never sampled", name);
        failed++;
      end else if (failures[name] > 0) begin
        $display("xprop: FAIL %s, %0d of %0d samples, first %s", name, failures[name], samples[name],
                 first_failure[name]);
        failed++;
      end else begin
        $display("xprop: pass %s, %0d samples", name, samples[name]);
        passed++;
      end
    end
    $display("result: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xprop: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
