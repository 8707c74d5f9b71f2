// Galop-RSMP top-level testbench

`timescale 1ns / 1ps

module rsmp_tb;

  import rsmp_model_pkg::*;

  localparam int TAPS = 9;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real WATCHDOG_NS = 300000.0;
  localparam int AHB_TIMEOUT_CYCLES = 300;
  localparam int LATE_SLACK = 4;
  localparam int MAX_ERRORS = 20;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CAPS = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_ARM = 12'h00C;
  localparam logic [11:0] ADDRESS_DISARM = 12'h010;
  localparam logic [11:0] ADDRESS_ENABLE_PENDING = 12'h014;
  localparam logic [11:0] ADDRESS_ENABLE_ACTIVE = 12'h018;
  localparam logic [11:0] ADDRESS_EVENT_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_SYNC_TIME_LO = 12'h020;
  localparam logic [11:0] ADDRESS_SYNC_TIME_HI = 12'h024;
  localparam logic [11:0] ADDRESS_ARM_TIME_LO = 12'h028;
  localparam logic [11:0] ADDRESS_ARM_TIME_HI = 12'h02C;
  localparam logic [11:0] ADDRESS_RATE_PENDING = 12'h100;
  localparam logic [11:0] ADDRESS_RATE_ACTIVE = 12'h200;

  localparam logic [31:0] RATE_099 = 32'hFD70_A3D7;

  // Block ports
  logic        sclk = 1'b0;
  logic        srst_n = 1'b0;
  logic        din_valid = 1'b0;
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
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        tbus_s_sync = 1'b0;
  logic [47:0] tbus_s_time = '0;
  logic        tbus_n_sync;
  logic [47:0] tbus_n_time;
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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Loop hreadyout back to hready, because the block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         sclk_period_ns = 0.90422;
  real         hclk_offset_ns = 0.0;
  int          corrupt_index = -1;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [47:0] time_start = 48'h0000_0100_0000;
  rsmp_model   model;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [31:0] random_rate();
    return random_word() | 32'h8000_0000;
  endfunction

  function automatic int signed16(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic void read_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", sclk_period_ns));
    void'($value$plusargs("corrupt=%d", corrupt_index));
    random_state = random_state ^ {seed, ~seed};
    repeat (4) void'(random_word());
    hclk_offset_ns = 0.001 * random_below(4000);
  endfunction

  // Reporting
  int error_count = 0;
  longint edge_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%s] edge %0d, %0.3f ns: %s", test_name, edge_count, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] edge %0d: %s", test_name, edge_count, message);
  endfunction

  // Clocks and watchdog
  task automatic run_sclk();
    real next_edge_ns;
    next_edge_ns = 0.0;
    forever begin
      next_edge_ns += sclk_period_ns / 2.0;
      #(next_edge_ns - $realtime);
      sclk = ~sclk;
    end
  endtask

  task automatic run_hclk();
    #(hclk_offset_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  endtask

  task automatic watchdog();
    #(WATCHDOG_NS);
    $display("ERROR [%s] watchdog expired at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL: %s did not finish", test_name);
    $finish;
  endtask

  // Traffic settings, changed by the tests
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_MIX, TRAFFIC_ROTATE, TRAFFIC_SPARSE} traffic_t;
  typedef enum int {SAMPLES_RANDOM, SAMPLES_FULL_SCALE, SAMPLES_TONE} sample_kind_t;

  traffic_t     traffic_mode = TRAFFIC_IDLE;
  sample_kind_t sample_kind = SAMPLES_RANDOM;
  int           traffic_channels [$];
  int           traffic_gap = 1;
  int           gap_position = 0;
  int           rotate_position = 0;
  int           segment_kind = 0;
  int           segment_left = 0;
  int           segment_position = 0;
  int           segment_channels [4];
  int           square_period [CHANNELS];
  real          tone_cycles [CHANNELS];
  real          tone_amplitude [CHANNELS];
  longint       sample_count [CHANNELS];
  longint       strobe_edges [$];

  function automatic int pick_channel();
    return traffic_channels[random_below(traffic_channels.size())];
  endfunction

  // Start a workload segment: random tags, a run of one channel, two channels
  // alternating, one channel every second slot, or four channels in turn
  function automatic void start_segment();
    segment_kind = random_below(5);
    segment_position = 0;
    segment_left = (segment_kind == 0) ? 1 + random_below(16) : 2 + random_below(14);
    for (int index = 0; index < 4; index++) begin
      segment_channels[index] = pick_channel();
    end
  endfunction

  function automatic void next_slot(output bit valid, output int tag);
    valid = 0;
    tag = random_below(CHANNELS);
    case (traffic_mode)
      TRAFFIC_MIX: begin
        if (segment_left == 0) begin
          start_segment();
        end
        valid = 1;
        case (segment_kind)
          0: tag = pick_channel();
          1: tag = segment_channels[0];
          2: tag = segment_channels[segment_position % 2];
          3: tag = (segment_position % 2 == 0) ? segment_channels[0] : pick_channel();
          default: tag = segment_channels[segment_position % 4];
        endcase
        segment_position++;
        segment_left--;
      end
      TRAFFIC_ROTATE, TRAFFIC_SPARSE: begin
        gap_position++;
        if (gap_position >= traffic_gap) begin
          gap_position = 0;
          valid = 1;
          if (traffic_mode == TRAFFIC_SPARSE) begin
            tag = pick_channel();
          end else begin
            tag = traffic_channels[rotate_position % traffic_channels.size()];
            rotate_position++;
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void next_sample(int channel, output int i, output int q);
    longint index;
    real angle;
    index = sample_count[channel];
    sample_count[channel]++;
    case (sample_kind)
      SAMPLES_FULL_SCALE: begin
        if (square_period[channel] == 0) begin
          i = random_below(2) ? 32767 : -32768;
          q = random_below(2) ? 32767 : -32768;
        end else begin
          i = ((index / square_period[channel]) % 2 == 0) ? 32767 : -32768;
          q = (((index + square_period[channel] / 2) / square_period[channel]) % 2 == 0) ? -32768 : 32767;
        end
      end
      SAMPLES_TONE: begin
        angle = 2.0 * 3.14159265358979 * tone_cycles[channel] * real'(index);
        i = int'(tone_amplitude[channel] * $cos(angle));
        q = int'(tone_amplitude[channel] * $sin(angle));
      end
      default: begin
        i = signed16(random_word());
        q = signed16(random_word());
      end
    endcase
  endfunction

  // Scoreboard
  typedef struct {
    longint       slot_edge;
    int           count;
    rsmp_sample_t first;
    rsmp_sample_t second;
  } expected_t;

  expected_t expected [$];
  int        expected_total = 0;
  int        outputs_checked = 0;
  int        latency_min = 1 << 30;
  int        latency_max = -1;
  bit        measure_gain = 0;
  int        gain_skip = 24;
  int        gain_seen [CHANNELS];
  real       gain_power [CHANNELS];

  // Inputs driven for the next edge, and the ones sampled on the last edge
  bit          next_valid = 0;
  int          next_tag = 0;
  int          next_i0 = 0;
  int          next_q0 = 0;
  int          next_i1 = 0;
  int          next_q1 = 0;
  bit          next_strobe = 0;
  logic [47:0] next_time = '0;
  bit          sampled_strobe = 0;
  logic [47:0] sampled_time = '0;

  // Sample domain reset as seen at the pin
  bit     reset_window = 0;
  longint reset_entry_edge = -100;
  longint reset_exit_edge = -100;

  // Throughput window
  bit     window_open = 0;
  longint window_edges = 0;
  longint window_slots = 0;
  real    window_start_ns = 0.0;
  real    window_end_ns = 0.0;

  // Advance the model on every sclk edge
  task automatic sample_edges();
    int processed_before;
    forever begin
      @(posedge sclk);
      edge_count++;

      // Track srst_n: the domain ignores slots and strobes from the first
      // edge that samples the pin low until two edges after it rises
      if (!srst_n && !reset_window) begin
        reset_window = 1;
        reset_entry_edge = edge_count;
        model.enter_reset();
      end
      if (srst_n && reset_window && reset_exit_edge < reset_entry_edge) begin
        reset_exit_edge = edge_count;
      end
      if (reset_window && reset_exit_edge >= reset_entry_edge && edge_count >= reset_exit_edge + 2) begin
        reset_window = 0;
        model.leave_reset();
      end

      sampled_strobe = next_strobe;
      sampled_time = next_time;
      processed_before = model.slots_processed;
      model.clock(edge_count, next_valid, next_tag, next_i0, next_q0, next_i1, next_q1, next_strobe, next_time);
      if (model.closed_count > 0) begin
        expected_t item;
        item.slot_edge = edge_count;
        item.count = model.closed_count;
        item.first = model.closed[0];
        item.second = model.closed[(model.closed_count > 1) ? 1 : 0];
        if (expected_total == corrupt_index) begin
          item.first.i = item.first.i ^ 1;
          note($sformatf("expected output %0d corrupted on purpose", corrupt_index));
        end
        expected_total++;
        expected.push_back(item);
      end

      if (window_open) begin
        if (window_edges == 0) begin
          window_start_ns = $realtime;
        end
        window_edges++;
        window_end_ns = $realtime;
        if (model.slots_processed != processed_before) begin
          window_slots++;
        end
      end
    end
  endtask

  function automatic void check_outputs();
    longint now;
    int latency;
    expected_t item;
    now = edge_count;

    // Judge nothing while the reset settles, then drop what it killed
    if (now >= reset_entry_edge && now <= reset_entry_edge + 2) begin
      return;
    end
    if (now == reset_entry_edge + 3) begin
      expected.delete();
    end

    if (dout_valid == 2'b00) begin
      if (dout_tag0 != 0 || dout_tag1 != 0 || dout_i0 != 0 || dout_q0 != 0 || dout_i1 != 0 || dout_q1 != 0) begin
        fail($sformatf("lanes not valid but not zero: tags %0d %0d, data %h %h %h %h", dout_tag0, dout_tag1,
                       dout_i0, dout_q0, dout_i1, dout_q1));
      end
    end else if (dout_valid == 2'b10) begin
      fail("lane 1 valid without lane 0");
    end else begin
      if (dout_valid == 2'b01 && (dout_tag1 != 0 || dout_i1 != 0 || dout_q1 != 0)) begin
        fail($sformatf("lane 1 not valid but not zero: tag %0d, data %h %h", dout_tag1, dout_i1, dout_q1));
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output: valid %b, tag %0d, I %0d, Q %0d", dout_valid, dout_tag0,
                       $signed(dout_i0), $signed(dout_q0)));
      end else begin
        item = expected.pop_front();
        latency = int'(now - item.slot_edge);
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        outputs_checked++;
        if (latency != LATENCY) begin
          fail($sformatf("slot at edge %0d: output after %0d edges, expected %0d", item.slot_edge, latency, LATENCY));
        end
        if ((item.count == 2) != (dout_valid == 2'b11)) begin
          fail($sformatf("slot at edge %0d: valid %b, expected %0d bins", item.slot_edge, dout_valid, item.count));
        end
        if (dout_tag0 != item.first.tag || $signed(dout_i0) != item.first.i || $signed(dout_q0) != item.first.q) begin
          fail($sformatf("slot at edge %0d lane 0: tag %0d I %0d Q %0d, expected tag %0d I %0d Q %0d",
                         item.slot_edge, dout_tag0, $signed(dout_i0), $signed(dout_q0), item.first.tag,
                         item.first.i, item.first.q));
        end
        if (item.count == 2 && (dout_tag1 != item.second.tag || $signed(dout_i1) != item.second.i
                                || $signed(dout_q1) != item.second.q)) begin
          fail($sformatf("slot at edge %0d lane 1: tag %0d I %0d Q %0d, expected tag %0d I %0d Q %0d",
                         item.slot_edge, dout_tag1, $signed(dout_i1), $signed(dout_q1), item.second.tag,
                         item.second.i, item.second.q));
        end
        if (measure_gain) begin
          gain_seen[item.first.tag] += item.count;
          if (gain_seen[item.first.tag] > gain_skip) begin
            gain_power[item.first.tag] += real'(item.first.i) ** 2 + real'(item.first.q) ** 2;
            if (item.count == 2) begin
              gain_power[item.first.tag] += real'(item.second.i) ** 2 + real'(item.second.q) ** 2;
            end
          end
        end
      end
    end

    // Report outputs that never came
    while (expected.size() > 0 && expected[0].slot_edge + LATENCY + LATE_SLACK < now) begin
      item = expected.pop_front();
      fail($sformatf("no output for the slot of channel %0d at edge %0d", item.first.tag, item.slot_edge));
    end
  endfunction

  // Check outputs and forwarding after each edge, then drive the next edge
  task automatic observe_and_drive();
    bit valid;
    int tag;
    forever begin
      @(negedge sclk);
      if (edge_count >= 1) begin
        check_outputs();
        if (tbus_n_sync !== sampled_strobe || tbus_n_time !== sampled_time) begin
          fail($sformatf("tbus_n %b %h, expected %b %h", tbus_n_sync, tbus_n_time, sampled_strobe, sampled_time));
        end
      end

      next_slot(valid, tag);
      next_valid = valid;
      next_tag = tag;
      if (valid) begin
        next_sample(tag, next_i0, next_q0);
        next_sample(tag, next_i1, next_q1);
      end else begin
        next_i0 = signed16(random_word());
        next_q0 = signed16(random_word());
        next_i1 = signed16(random_word());
        next_q1 = signed16(random_word());
      end
      next_strobe = 0;
      if (strobe_edges.size() > 0 && strobe_edges[0] < edge_count + 1) begin
        fail($sformatf("strobe for edge %0d was scheduled too late", strobe_edges[0]));
        void'(strobe_edges.pop_front());
      end
      if (strobe_edges.size() > 0 && strobe_edges[0] == edge_count + 1) begin
        next_strobe = 1;
        void'(strobe_edges.pop_front());
      end
      next_time = time_start + 48'(edge_count + 1);

      din_valid = next_valid;
      din_tag = 5'(next_tag);
      din_i0 = 16'(next_i0);
      din_q0 = 16'(next_q0);
      din_i1 = 16'(next_i1);
      din_q1 = 16'(next_q1);
      tbus_s_sync = next_strobe;
      tbus_s_time = next_time;
    end
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target) begin
      @(negedge sclk);
    end
  endtask

  task automatic wait_edges(int count);
    wait_until_edge(edge_count + count);
  endtask

  // AHB-Lite master
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    logic [31:0] write_data;
    bit          error;
    logic [31:0] read_data;
    int          waits;
    bit          done;
  } transfer_t;

  transfer_t transfers [$];
  int        transfers_completed = 0;

  function automatic transfer_t make_transfer(logic [11:0] address, bit write, logic [31:0] write_data = '0,
                                              logic [2:0] size = 3'b010, logic [1:0] trans = HTRANS_NONSEQ,
                                              bit select = 1);
    transfer_t item;
    item.address = address;
    item.write = write;
    item.size = size;
    item.trans = trans;
    item.select = select;
    item.write_data = write_data;
    item.error = 0;
    item.read_data = '0;
    item.waits = 0;
    item.done = 0;
    return item;
  endfunction

  function automatic bit is_access(transfer_t item);
    return item.select && item.trans[1];
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'(random_word());
    ahb_hwrite = random_word() % 2;
    ahb_hsize = 3'b010;
  endfunction

  // Move to the drive point of the next hclk cycle, 1 ns after its edge
  task automatic hclk_step();
    @(posedge hclk);
    #1;
  endtask

  // Run the queued transfers back to back from the current drive point. The
  // response is sampled 1 ns before the edge that completes a data phase.
  task automatic ahb_run(output bit aborted);
    int address_index;
    int data_index;
    int cycles;
    bit first_error_cycle;
    bit ready;
    bit response;
    address_index = 0;
    data_index = -1;
    cycles = 0;
    first_error_cycle = 0;
    aborted = 0;
    while (address_index < transfers.size() || data_index >= 0) begin
      if (address_index < transfers.size()) begin
        ahb_hsel = transfers[address_index].select;
        ahb_haddr = transfers[address_index].address;
        ahb_htrans = transfers[address_index].trans;
        ahb_hwrite = transfers[address_index].write;
        ahb_hsize = transfers[address_index].size;
      end else begin
        drive_idle();
      end
      if (data_index >= 0) begin
        ahb_hwdata = transfers[data_index].write ? transfers[data_index].write_data : random_word();
      end

      #(HCLK_PERIOD_NS - 2.0);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if (data_index >= 0) begin
        if (!ready && response) begin
          if (first_error_cycle) begin
            fail("ERROR response held longer than its first cycle");
          end
          first_error_cycle = 1;
        end else if (!ready) begin
          if (first_error_cycle) begin
            fail("ERROR response cut short");
          end
          transfers[data_index].waits++;
        end else begin
          if (response && !first_error_cycle) begin
            fail($sformatf("ERROR response to %h without its first cycle", transfers[data_index].address));
          end
          if (!response && first_error_cycle) begin
            fail($sformatf("ERROR response to %h not completed", transfers[data_index].address));
          end
          transfers[data_index].error = response;
          transfers[data_index].read_data = ahb_hrdata;
          transfers[data_index].done = 1;
          transfers_completed++;
          first_error_cycle = 0;
        end
      end else if (!ready || response) begin
        fail("slave not idle outside a data phase");
      end
      cycles++;
      if (cycles > AHB_TIMEOUT_CYCLES) begin
        fail("AHB transfer never completes");
        aborted = 1;
        break;
      end

      @(posedge hclk);
      #1;
      if (ready) begin
        data_index = (address_index < transfers.size()) ? address_index : -1;
        if (address_index < transfers.size()) begin
          address_index++;
        end
      end
    end
    drive_idle();
  endtask

  // Check the finished transfers against the model, in bus order
  function automatic void ahb_compare();
    bit error;
    logic [31:0] read_data;
    foreach (transfers[index]) begin
      if (!transfers[index].done) begin
        fail($sformatf("transfer to %h not completed", transfers[index].address));
      end else if (!is_access(transfers[index])) begin
        if (transfers[index].waits != 0 || transfers[index].error) begin
          fail($sformatf("IDLE, BUSY or unselected transfer took %0d waits, error %b", transfers[index].waits,
                         transfers[index].error));
        end
      end else begin
        model.access(transfers[index].address, transfers[index].write, transfers[index].size,
                     transfers[index].write_data, error, read_data);
        if (transfers[index].error != error) begin
          fail($sformatf("%s %h size %0d: response %s, expected %s", transfers[index].write ? "write" : "read",
                         transfers[index].address, transfers[index].size, transfers[index].error ? "ERROR" : "OKAY",
                         error ? "ERROR" : "OKAY"));
        end else if (error && transfers[index].read_data != 0) begin
          fail($sformatf("read data %h with an ERROR response", transfers[index].read_data));
        end else if (!error && !transfers[index].write && transfers[index].read_data != read_data) begin
          fail($sformatf("read %h: %h, expected %h", transfers[index].address, transfers[index].read_data, read_data));
        end
        if (!error && transfers[index].waits < 4) begin
          fail($sformatf("OKAY access to %h after %0d waits, fewer than 4", transfers[index].address,
                         transfers[index].waits));
        end
      end
    end
  endfunction

  // Serve requests from the tests in one process, so that the master's code
  // stands once in the compiled bench and not at every call
  int ahb_requests = 0;
  int ahb_started = 0;
  int ahb_served = 0;
  bit ahb_aborted = 0;
  bit ahb_check_requested = 0;
  bit ahb_release_requested = 0;

  task automatic ahb_agent();
    bit aborted;
    forever begin
      wait (ahb_requests != ahb_served);
      hclk_step();
      if (ahb_release_requested) begin
        hresetn = 1;
      end
      ahb_started = ahb_requests;
      ahb_run(aborted);
      ahb_aborted = aborted;
      if (ahb_check_requested) begin
        ahb_compare();
      end
      ahb_served = ahb_requests;
    end
  endtask

  // Start the queued transfers on the next drive point and return once they have begun
  task automatic ahb_start(bit check_model, bit release_hresetn = 0);
    ahb_check_requested = check_model;
    ahb_release_requested = release_hresetn;
    ahb_requests++;
    wait (ahb_started == ahb_requests);
  endtask

  task automatic ahb_wait();
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_go(bit check_model, bit release_hresetn = 0);
    ahb_start(check_model, release_hresetn);
    ahb_wait();
  endtask

  task automatic ahb_access(logic [11:0] address, bit write, logic [31:0] write_data = '0,
                            logic [2:0] size = 3'b010);
    transfers.delete();
    transfers.push_back(make_transfer(address, write, write_data, size));
    ahb_go(1);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    ahb_access(address, 1, value);
  endtask

  task automatic check_register(logic [11:0] address);
    ahb_access(address, 0);
  endtask

  // Read without the model, for outcomes that the model cannot predict
  task automatic raw_read(logic [11:0] address, output logic [31:0] value, output bit error);
    transfers.delete();
    transfers.push_back(make_transfer(address, 0));
    ahb_go(0);
    value = transfers[0].read_data;
    error = transfers[0].error;
  endtask

  // Check that the slave idles while hresetn is held
  task automatic watch_fabric_reset();
    bit reset_seen;
    reset_seen = 0;
    forever begin
      @(posedge hclk);
      #(HCLK_PERIOD_NS - 1.0);
      if (!hresetn) begin
        if (reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail("slave not idle during hresetn");
        end
        reset_seen = 1;
      end else begin
        reset_seen = 0;
      end
    end
  endtask

  // Common steps
  task automatic assert_sample_reset();
    @(negedge sclk);
    #(0.001 * random_below(300));
    srst_n = 0;
  endtask

  task automatic release_sample_reset();
    @(negedge sclk);
    #(0.001 * random_below(300));
    srst_n = 1;
  endtask

  // Wait the 2 sclk plus 3 hclk cycles after which accesses are served
  task automatic wait_reset_settled();
    repeat (4) @(posedge sclk);
    repeat (5) @(posedge hclk);
  endtask

  task automatic start_up();
    note("resets held");
    drive_idle();
    repeat (10) @(posedge hclk);
    #1;
    hresetn = 1;
    repeat (6) @(posedge hclk);
    release_sample_reset();
    wait_reset_settled();
    note("resets released");
    check_register(ADDRESS_ID);
    check_register(ADDRESS_CAPS);
  endtask

  task automatic set_rate(int channel, logic [31:0] rate);
    write_register(ADDRESS_RATE_PENDING + 12'(4 * channel), rate);
  endtask

  function automatic logic [31:0] pending_enables();
    logic [31:0] mask;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mask[channel] = model.enable_pending[channel];
    end
    return mask;
  endfunction

  // Schedule a strobe and wait until its event has acted
  task automatic sync_now(int cycles_ahead = 3);
    longint strobe_edge;
    strobe_edge = edge_count + cycles_ahead;
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + longint'(model.sync_delay) + 4);
  endtask

  // Give channels rates and enables, then load them with one event
  task automatic configure(int first, int last, logic [31:0] enables);
    logic [31:0] mask;
    logic [31:0] rates [CHANNELS];
    mask = '0;
    for (int channel = first; channel <= last; channel++) begin
      rates[channel] = random_rate();
      set_rate(channel, rates[channel]);
      mask[channel] = 1;
    end
    write_register(ADDRESS_ENABLE_PENDING, enables);
    write_register(ADDRESS_ARM, mask);
    sync_now();
    check_register(ADDRESS_ENABLE_ACTIVE);

    // Make sure that the set-up itself took effect
    for (int channel = first; channel <= last; channel++) begin
      if (model.rate_active[channel] != rates[channel] || model.enable_active[channel] != enables[channel]) begin
        fail($sformatf("channel %0d was not loaded as configured", channel));
      end
    end
  endtask

  task automatic use_channels(int first, int last);
    traffic_channels.delete();
    for (int channel = first; channel <= last; channel++) begin
      traffic_channels.push_back(channel);
    end
  endtask

  task automatic drain();
    traffic_mode = TRAFFIC_IDLE;
    wait_edges(LATENCY + LATE_SLACK + 4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d outputs still expected after the drain", expected.size()));
    end
  endtask

  task automatic check_all_registers();
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_ARM);
    check_register(ADDRESS_ENABLE_PENDING);
    check_register(ADDRESS_ENABLE_ACTIVE);
    check_register(ADDRESS_EVENT_COUNT);
    check_register(ADDRESS_SYNC_TIME_LO);
    check_register(ADDRESS_SYNC_TIME_HI);
    check_register(ADDRESS_ARM_TIME_LO);
    check_register(ADDRESS_ARM_TIME_HI);
    for (int channel = 0; channel < CHANNELS; channel += 7) begin
      check_register(ADDRESS_RATE_PENDING + 12'(4 * channel));
      check_register(ADDRESS_RATE_ACTIVE + 12'(4 * channel));
    end
  endtask

  // Sustained workload: a slot every cycle over 32 channels
  task automatic test_workload();
    real throughput;
    real measured_ns;
    start_up();
    configure(0, 31, 32'hFFFF_FFFF);
    use_channels(0, 31);
    sample_kind = SAMPLES_RANDOM;
    traffic_mode = TRAFFIC_MIX;
    wait_edges(100);

    note("throughput window opens");
    window_open = 1;
    wait_edges(8000);
    window_open = 0;
    note($sformatf("throughput window closes after %0d edges, %0d slots", window_edges, window_slots));
    drain();

    measured_ns = window_end_ns - window_start_ns;
    if (window_slots != window_edges) begin
      fail($sformatf("only %0d of %0d cycles in the window carried an accepted slot", window_slots, window_edges));
    end
    if (measured_ns < 0.999 * real'(window_edges - 1) * sclk_period_ns
        || measured_ns > 1.001 * real'(window_edges - 1) * sclk_period_ns) begin
      fail($sformatf("window took %0.3f ns for %0d edges", measured_ns, window_edges));
    end
    throughput = 2.0 * real'(window_slots) / (real'(window_edges) * sclk_period_ns);
    $display("FIGURE throughput_gsps %0.4f", throughput);
  endtask

  // Sparse, round-robin and very sparse schedules
  task automatic test_schedules();
    start_up();
    configure(0, 31, 32'h0FFF_FFFF);
    use_channels(0, 31);
    sample_kind = SAMPLES_RANDOM;

    note("one slot in 4, random channels");
    traffic_gap = 4;
    traffic_mode = TRAFFIC_SPARSE;
    wait_edges(2000);

    note("32 channels in round robin, a slot every cycle");
    traffic_gap = 1;
    traffic_mode = TRAFFIC_ROTATE;
    wait_edges(1500);

    note("one slot in 64");
    use_channels(1, 3);
    traffic_gap = 64;
    wait_edges(4000);

    note("idle with noise on din_*");
    traffic_mode = TRAFFIC_IDLE;
    wait_edges(400);

    note("slots of disabled channels only");
    use_channels(28, 31);
    traffic_gap = 1;
    traffic_mode = TRAFFIC_ROTATE;
    wait_edges(300);

    note("round robin with gaps of 2");
    use_channels(0, 31);
    traffic_gap = 2;
    wait_edges(1000);
    drain();
  endtask

  // Rate words at both ends of the range and between
  task automatic test_rates();
    logic [31:0] rates [16];
    rates = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE,
              32'hC000_0000, 32'hAAAA_AAAA, 32'h9E37_79B9, 32'hE000_0001, 32'hF0F0_F0F0, 32'h8000_8000,
              RATE_099, 32'hBFFF_FFFF, 32'h8000_4000, 32'hFFFF_C000};
    start_up();
    for (int channel = 0; channel < 16; channel++) begin
      set_rate(channel, rates[channel]);
    end
    write_register(ADDRESS_ENABLE_PENDING, 32'h0000_FFFF);
    write_register(ADDRESS_ARM, 32'h0000_FFFF);
    sync_now();
    for (int channel = 0; channel < 16; channel++) begin
      check_register(ADDRESS_RATE_ACTIVE + 12'(4 * channel));
    end

    note("edge rates under a mixed load");
    use_channels(0, 15);
    sample_kind = SAMPLES_RANDOM;
    traffic_mode = TRAFFIC_MIX;
    wait_edges(3000);

    note("rates swapped end for end while running");
    for (int channel = 0; channel < 16; channel++) begin
      set_rate(channel, rates[15 - channel]);
    end
    write_register(ADDRESS_ARM, 32'h0000_FFFF);
    sync_now(2 + random_below(6));
    wait_edges(2500);
    drain();

    if (model.ties_positive == 0 || model.ties_negative == 0) begin
      fail($sformatf("rounding ties not reached: %0d positive, %0d negative", model.ties_positive,
                     model.ties_negative));
    end
    if (model.mu2_at_quarter == 0) begin
      fail("mu2 never reached +1/4");
    end
    note($sformatf("%0d positive and %0d negative ties, mu2 at +1/4 %0d times", model.ties_positive,
                   model.ties_negative, model.mu2_at_quarter));
  endtask

  // Full-scale inputs that saturate the output
  task automatic test_saturate();
    logic [31:0] rates [8];
    int periods [8];
    rates = '{32'h8000_0000, 32'h8000_0000, 32'hC000_0000, RATE_099, 32'hFFFF_FFFF, 32'h8000_0000,
              32'hA000_0000, 32'hE000_0000};
    periods = '{1, 2, 0, 16, 32, 64, 24, 100};
    start_up();
    for (int channel = 0; channel < 8; channel++) begin
      set_rate(channel, rates[channel]);
      square_period[channel] = periods[channel];
    end
    write_register(ADDRESS_ENABLE_PENDING, 32'h0000_00FF);
    write_register(ADDRESS_ARM, 32'h0000_00FF);
    sync_now();

    note("full-scale squares, every channel in turn");
    use_channels(0, 7);
    sample_kind = SAMPLES_FULL_SCALE;
    traffic_gap = 1;
    traffic_mode = TRAFFIC_ROTATE;
    wait_edges(3000);

    note("full-scale squares, mixed schedule");
    traffic_mode = TRAFFIC_MIX;
    wait_edges(2000);
    drain();

    if (model.saturated_high == 0 || model.saturated_low == 0) begin
      fail($sformatf("saturation not reached: %0d high, %0d low", model.saturated_high, model.saturated_low));
    end
    note($sformatf("%0d outputs saturated high, %0d low", model.saturated_high, model.saturated_low));
  endtask

  // Re-arm running channels that hold every slot, every second and every fourth
  task automatic test_rearm();
    int patterns [4][4];
    int delays [3];
    patterns = '{'{0, 0, 0, 0}, '{0, 1, 0, 1}, '{0, 1, 2, 3}, '{0, 4, 0, 5}};
    delays = '{0, 5, 13};
    start_up();
    configure(0, 7, 32'h0000_00FF);
    sample_kind = SAMPLES_RANDOM;
    traffic_gap = 1;

    foreach (patterns[pattern]) begin
      foreach (delays[delay_index]) begin
        traffic_channels.delete();
        for (int index = 0; index < 4; index++) begin
          traffic_channels.push_back(patterns[pattern][index]);
        end
        rotate_position = 0;
        traffic_mode = TRAFFIC_ROTATE;
        write_register(ADDRESS_CTRL, 32'(delays[delay_index]));
        set_rate(0, random_rate());
        set_rate(1, random_rate());
        write_register(ADDRESS_ARM, 32'h0000_0003);
        note($sformatf("re-arm under pattern %0d, SYNC_DELAY %0d", pattern, delays[delay_index]));
        sync_now(2 + random_below(8));
        wait_edges(60 + random_below(40));
      end
    end

    note("re-arm to disabled, then enabled again, while running");
    use_channels(0, 3);
    traffic_mode = TRAFFIC_MIX;
    write_register(ADDRESS_ENABLE_PENDING, 32'h0000_00FC);
    write_register(ADDRESS_ARM, 32'h0000_0001);
    sync_now(4);
    wait_edges(100);
    write_register(ADDRESS_ENABLE_PENDING, 32'h0000_00FF);
    write_register(ADDRESS_ARM, 32'h0000_0001);
    sync_now(5);
    wait_edges(200);
    check_register(ADDRESS_ENABLE_ACTIVE);
    drain();
  endtask

  // Close strobes at several SYNC_DELAY values, and ARM_TIME qualification
  task automatic test_strobes();
    int spacings [3];
    int delays [4];
    longint first_edge;
    longint second_edge;
    logic [47:0] arm_time;
    spacings = '{1, 4, 15};
    delays = '{0, 3, 7, 15};
    start_up();
    configure(0, 3, 32'h0000_000F);
    traffic_channels = '{0, 1, 0, 2};
    sample_kind = SAMPLES_RANDOM;
    traffic_gap = 1;
    traffic_mode = TRAFFIC_ROTATE;

    foreach (delays[delay_index]) begin
      foreach (spacings[spacing_index]) begin
        for (int timed = 0; timed < 2; timed++) begin
          first_edge = edge_count + 260;
          second_edge = first_edge + spacings[spacing_index];
          arm_time = time_start + 48'(second_edge);
          write_register(ADDRESS_ARM_TIME_LO, arm_time[31:0]);
          write_register(ADDRESS_ARM_TIME_HI, 32'(arm_time[47:32]));
          write_register(ADDRESS_CTRL, (timed << 8) | delays[delay_index]);
          set_rate(0, random_rate());
          write_register(ADDRESS_ARM, 32'h0000_0003);
          if (edge_count + 2 >= first_edge) begin
            fail("strobes planned too close to the arm writes");
          end
          note($sformatf("strobes %0d apart, SYNC_DELAY %0d, ARM_TIME %s", spacings[spacing_index],
                         delays[delay_index], timed ? "at the second strobe" : "off"));
          strobe_edges.push_back(first_edge);
          strobe_edges.push_back(second_edge);
          wait_until_edge(second_edge + delays[delay_index] + 20);
          check_register(ADDRESS_EVENT_COUNT);
          check_register(ADDRESS_ARM);
          check_register(ADDRESS_RATE_ACTIVE);
          check_register(ADDRESS_SYNC_TIME_LO);
        end
      end
    end

    note("ARM_TIME one count after the strobe, then half the range away on both sides");
    for (int offset = 0; offset < 3; offset++) begin
      logic [47:0] distance;
      distance = (offset == 0) ? 48'd1 : (offset == 1) ? 48'h8000_0000_0000 : 48'h8000_0000_0001;
      first_edge = edge_count + 200;
      arm_time = time_start + 48'(first_edge) + distance;
      write_register(ADDRESS_ARM_TIME_LO, arm_time[31:0]);
      write_register(ADDRESS_ARM_TIME_HI, 32'(arm_time[47:32]));
      write_register(ADDRESS_CTRL, 32'h0000_0102);
      set_rate(0, random_rate());
      write_register(ADDRESS_ARM, 32'h0000_0001);
      strobe_edges.push_back(first_edge);
      wait_until_edge(first_edge + 30);
      check_register(ADDRESS_ARM);
      check_register(ADDRESS_RATE_ACTIVE);
      check_register(ADDRESS_EVENT_COUNT);
    end
    drain();
  endtask

  // srst_n alone: mid-traffic, mid-access, and the first cycle after it ends
  task automatic test_sreset();
    start_up();
    configure(0, 7, 32'h0000_00FF);
    use_channels(0, 9);
    sample_kind = SAMPLES_RANDOM;
    traffic_mode = TRAFFIC_MIX;
    wait_edges(300);

    note("srst_n during a write, with a slot every cycle");
    transfers.delete();
    transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'h00C, 1, 32'hC000_0000));
    ahb_start(0);
    repeat (1 + random_below(2)) @(posedge hclk);
    assert_sample_reset();
    ahb_wait();
    if (!transfers[0].done) begin
      fail("write in flight at srst_n never completed");
    end else begin
      note($sformatf("write in flight at srst_n ended with %s", transfers[0].error ? "ERROR" : "OKAY"));
    end

    note("strobe and accesses during srst_n");
    wait_edges(12);
    strobe_edges.push_back(edge_count + 3);
    check_register(ADDRESS_ID);
    write_register(ADDRESS_CTRL, 32'h0000_0005);
    check_register(ADDRESS_CTRL);
    set_rate(2, 32'hF000_0000);
    write_register(ADDRESS_ARM, 32'h0000_0004);
    check_register(ADDRESS_RATE_ACTIVE + 12'h008);
    check_register(ADDRESS_SYNC_TIME_LO);

    note("srst_n rises with an access, a strobe and a slot in the first cycle");
    transfers.delete();
    transfers.push_back(make_transfer(ADDRESS_CTRL, 0));
    ahb_start(0);
    @(negedge sclk);
    strobe_edges.push_back(edge_count + 2);
    @(negedge sclk);
    #0.010;
    srst_n = 1;
    ahb_wait();
    if (!transfers[0].done || !transfers[0].error) begin
      fail("access in the first hclk cycle after srst_n rose was not answered with ERROR");
    end
    wait_reset_settled();
    check_all_registers();

    note("normal operation after srst_n");
    configure(0, 7, 32'h0000_00FF);
    wait_edges(600);

    note("srst_n in mid-traffic alone, access on the second hclk edge after it rises");
    assert_sample_reset();
    repeat (9) @(posedge hclk);
    transfers.delete();
    transfers.push_back(make_transfer(ADDRESS_ID, 0));
    hclk_step();
    @(negedge sclk);
    #0.010;
    srst_n = 1;
    ahb_go(0);
    if (!transfers[0].done || !transfers[0].error) begin
      fail("access on the second hclk edge after srst_n rose was not answered with ERROR");
    end
    wait_reset_settled();
    check_register(ADDRESS_ENABLE_ACTIVE);
    configure(0, 3, 32'h0000_000F);
    wait_edges(400);
    drain();
  endtask

  // hresetn alone: mid-traffic, mid-access, and an access on the first edge after it
  task automatic test_hreset();
    int lengths [4];
    bit error;
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    lengths = '{1, 2, 4, 9};
    start_up();
    configure(0, 7, 32'h0000_00FF);
    use_channels(0, 7);
    sample_kind = SAMPLES_RANDOM;
    traffic_mode = TRAFFIC_MIX;
    wait_edges(200);

    for (int index = 0; index < 8; index++) begin
      target = (index % 2 == 0) ? ADDRESS_ARM_TIME_LO : ADDRESS_RATE_PENDING + 12'h028;
      model.access(target, 0, 3'b010, '0, error, old_value);
      new_value = (index % 2 == 0) ? random_word() : random_rate();
      note($sformatf("hresetn for %0d hclk cycles, %0d cycles into a write to %h", lengths[index % 4], index,
                     target));
      transfers.delete();
      transfers.push_back(make_transfer(target, 1, new_value));
      ahb_start(0);
      repeat (index) @(posedge hclk);
      if (random_below(3) == 0) begin
        #2.5;
      end else begin
        #1;
      end
      hresetn = 0;
      ahb_wait();
      if (!ahb_aborted) begin
        if (transfers[0].error) begin
          fail($sformatf("write to %h answered with ERROR", target));
        end
        model.access(target, 1, 3'b010, new_value, error, value);
        old_value = new_value;
        note("write completed before hresetn");
      end

      // Release hresetn and start an access on the same edge
      repeat (lengths[index % 4] - 1) @(posedge hclk);
      transfers.delete();
      if (index % 2 == 0) begin
        transfers.push_back(make_transfer(ADDRESS_ARM_TIME_HI, 1, random_word()));
        transfers.push_back(make_transfer(ADDRESS_ARM_TIME_HI, 0));
      end else begin
        transfers.push_back(make_transfer(ADDRESS_RATE_ACTIVE + 12'h004, 0));
      end
      ahb_go(1, 1);

      // Accept the write in flight as done or not done, nothing else
      raw_read(target, value, error);
      if (error) begin
        fail($sformatf("read of %h after hresetn answered with ERROR", target));
      end else if (value == new_value) begin
        model.access(target, 1, 3'b010, new_value, error, value);
        note("write in flight took effect");
      end else if (value == old_value) begin
        note("write in flight was dropped");
      end else begin
        fail($sformatf("register %h holds %h after hresetn, neither %h nor %h", target, value, old_value, new_value));
      end
      check_register(ADDRESS_ENABLE_ACTIVE);
      check_register(ADDRESS_RATE_ACTIVE);
      wait_edges(100);
    end

    note("hresetn with no access");
    hclk_step();
    hresetn = 0;
    repeat (2) @(posedge hclk);
    transfers.delete();
    transfers.push_back(make_transfer(ADDRESS_CTRL, 0));
    ahb_go(1, 1);
    check_all_registers();
    wait_edges(100);
    drain();
  endtask

  // Error responses, zero-wait IDLE and BUSY, and SYNC_TIME across a wrap
  task automatic test_errors();
    logic [11:0] unmapped [10];
    logic [11:0] read_only [8];
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    read_only = '{ADDRESS_ID, ADDRESS_CAPS, ADDRESS_ENABLE_ACTIVE, ADDRESS_EVENT_COUNT, ADDRESS_SYNC_TIME_LO,
                  ADDRESS_SYNC_TIME_HI, ADDRESS_RATE_ACTIVE, ADDRESS_RATE_ACTIVE + 12'h07C};
    start_up();

    // Place the strobes on both sides of the low-word wrap at edge 3000
    note("SYNC_TIME across a low-word wrap");
    if (edge_count > 2400) begin
      fail("start-up took too long for the SYNC_TIME wrap");
    end
    strobe_edges.push_back(2500);
    wait_until_edge(2510);
    check_register(ADDRESS_SYNC_TIME_LO);
    check_register(ADDRESS_SYNC_TIME_HI);
    check_register(ADDRESS_SYNC_TIME_LO);
    wait_until_edge(3050);
    strobe_edges.push_back(3060);
    wait_until_edge(3070);
    check_register(ADDRESS_SYNC_TIME_HI);
    check_register(ADDRESS_SYNC_TIME_LO);
    check_register(ADDRESS_SYNC_TIME_HI);
    check_register(ADDRESS_EVENT_COUNT);
    if (model.sync_time_hold != time_start[47:32] + 1) begin
      fail("the second strobe did not fall after the wrap");
    end

    note("unmapped and unaligned addresses");
    foreach (unmapped[index]) begin
      ahb_access(unmapped[index], 0);
      ahb_access(unmapped[index], 1, random_word());
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(ADDRESS_CTRL + 12'(offset), 1, 32'h0000_0003);
      ahb_access(ADDRESS_RATE_PENDING + 12'(offset), 0);
    end
    check_register(ADDRESS_CTRL);

    note("transfer sizes other than a word");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_access(ADDRESS_ARM_TIME_LO, 1, random_word(), 3'(size));
        ahb_access(ADDRESS_ID, 0, '0, 3'(size));
      end
    end
    check_register(ADDRESS_ARM_TIME_LO);

    note("writes to read-only registers");
    foreach (read_only[index]) begin
      ahb_access(read_only[index], 1, random_word());
    end
    check_register(ADDRESS_ENABLE_ACTIVE);
    check_register(ADDRESS_EVENT_COUNT);
    check_register(ADDRESS_RATE_ACTIVE);

    note("rate words below 0.5");
    set_rate(4, 32'h9000_0000);
    set_rate(4, 32'h7FFF_FFFF);
    set_rate(4, 32'h0000_0000);
    check_register(ADDRESS_RATE_PENDING + 12'h010);
    set_rate(4, 32'h8000_0000);
    set_rate(4, 32'hFFFF_FFFF);
    check_register(ADDRESS_RATE_PENDING + 12'h010);

    note("register fields");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    check_register(ADDRESS_CTRL);
    write_register(ADDRESS_ARM_TIME_HI, 32'hFFFF_FFFF);
    check_register(ADDRESS_ARM_TIME_HI);
    write_register(ADDRESS_ENABLE_PENDING, 32'hA5C3_0F96);
    check_register(ADDRESS_ENABLE_PENDING);
    write_register(ADDRESS_ARM, 32'h0000_0005);
    write_register(ADDRESS_ARM, 32'h8000_0002);
    write_register(ADDRESS_ARM, 32'h0000_0000);
    check_register(ADDRESS_ARM);
    write_register(ADDRESS_DISARM, 32'h0000_0001);
    check_register(ADDRESS_ARM);
    check_register(ADDRESS_DISARM);
    write_register(ADDRESS_DISARM, 32'hFFFF_FFFF);
    check_register(ADDRESS_ARM);
    write_register(ADDRESS_CTRL, 32'h0000_0000);

    note("IDLE, BUSY and unselected transfers between accesses");
    transfers.delete();
    transfers.push_back(make_transfer(ADDRESS_CTRL, 0, '0, 3'b010, HTRANS_IDLE));
    transfers.push_back(make_transfer(ADDRESS_CTRL, 1, 32'h0000_0009, 3'b010, HTRANS_BUSY));
    transfers.push_back(make_transfer(ADDRESS_CTRL, 1, 32'h0000_0006));
    transfers.push_back(make_transfer(ADDRESS_CTRL, 0, '0, 3'b010, HTRANS_IDLE));
    transfers.push_back(make_transfer(ADDRESS_CTRL, 1, 32'h0000_000A, 3'b010, HTRANS_NONSEQ, 0));
    transfers.push_back(make_transfer(ADDRESS_CTRL, 0, '0, 3'b010, HTRANS_BUSY));
    transfers.push_back(make_transfer(ADDRESS_CTRL, 0));
    ahb_go(1);

    note("write and read of one register back to back, and an error between accesses");
    transfers.delete();
    transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'h01C, 1, 32'hDEAD_BEEF));
    transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'h01C, 0));
    transfers.push_back(make_transfer(12'h040, 1, 32'h0000_0001));
    transfers.push_back(make_transfer(ADDRESS_ARM_TIME_LO, 1, 32'h1234_5678));
    transfers.push_back(make_transfer(ADDRESS_ARM_TIME_LO, 0));
    transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'h01C, 1, 32'h1234_5678));
    transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'h01C, 0));
    ahb_go(1);

    note("a long burst of back-to-back reads and writes");
    transfers.delete();
    for (int channel = 0; channel < 16; channel++) begin
      transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'(4 * channel), 1, random_rate()));
      transfers.push_back(make_transfer(ADDRESS_RATE_PENDING + 12'(4 * channel), 0));
    end
    ahb_go(1);
    check_all_registers();
  endtask

  // Gain of a low-frequency tone, and the model's own DC gain
  task automatic test_tone();
    logic [31:0] rates [3];
    real gain;
    rates = '{32'h8000_0000, 32'hC000_0000, RATE_099};
    start_up();
    foreach (rates[index]) begin
      check_dc_gain(rates[index]);
      set_rate(index, rates[index]);
      tone_cycles[index] = 0.004;
      tone_amplitude[index] = 12000.0;
      gain_seen[index] = 0;
      gain_power[index] = 0.0;
    end
    write_register(ADDRESS_ENABLE_PENDING, 32'h0000_0007);
    write_register(ADDRESS_ARM, 32'h0000_0007);
    sync_now();

    note("tone at 0.004 cycles a sample on three channels");
    use_channels(0, 2);
    sample_kind = SAMPLES_TONE;
    traffic_gap = 1;
    measure_gain = 1;
    traffic_mode = TRAFFIC_ROTATE;
    wait_edges(9000);
    drain();
    measure_gain = 0;

    foreach (rates[index]) begin
      if (gain_seen[index] <= gain_skip) begin
        fail($sformatf("channel %0d gave no outputs to measure", index));
      end else begin
        gain = $sqrt(gain_power[index] / real'(gain_seen[index] - gain_skip)) / tone_amplitude[index];
        note($sformatf("tone gain at R = %0.4f: %0.4f over %0d outputs", real'(rates[index]) / 4294967296.0, gain,
                       gain_seen[index] - gain_skip));
        if (gain < 0.97 || gain > 1.03) begin
          fail($sformatf("tone gain %0.4f is not near 1", gain));
        end
      end
    end
  endtask

  // Feed a constant to a separate copy of the model at one rate
  task automatic check_dc_gain(logic [31:0] rate);
    rsmp_model alone;
    bit error;
    logic [31:0] read_data;
    real total;
    real lowest;
    real highest;
    real ratio;
    int count;
    alone = new(TAPS);
    alone.access(ADDRESS_RATE_PENDING, 1, 3'b010, rate, error, read_data);
    alone.access(ADDRESS_ENABLE_PENDING, 1, 3'b010, 32'h1, error, read_data);
    alone.access(ADDRESS_ARM, 1, 3'b010, 32'h1, error, read_data);
    alone.sync_event(1);
    total = 0.0;
    lowest = 2.0;
    highest = 0.0;
    count = 0;
    for (int slot = 0; slot < 400; slot++) begin
      alone.slot(0, 16000, -8000, 16000, -8000);
      for (int lane = 0; lane < alone.closed_count && slot >= 20; lane++) begin
        ratio = real'(alone.closed[lane].i) / 16000.0;
        total += ratio;
        lowest = (ratio < lowest) ? ratio : lowest;
        highest = (ratio > highest) ? ratio : highest;
        count++;
      end
    end
    note($sformatf("model DC gain at R = %0.4f: mean %0.4f, from %0.4f to %0.4f", real'(rate) / 4294967296.0,
                   total / count, lowest, highest));
    if (total / count < 0.98 || total / count > 1.02 || lowest < 0.95 || highest > 1.05) begin
      fail("model DC gain is not near 1");
    end
  endtask

  // Register writes that meet a sync event on the same edge
  task automatic test_meet();
    string names [4];
    int early_count [4];
    int late_count [4];
    bit error;
    bit match_early;
    bit match_late;
    logic [31:0] value;
    logic [31:0] expected_early;
    logic [31:0] expected_late;
    logic [11:0] addresses [5];
    rsmp_model snapshot;
    rsmp_model early;
    rsmp_model late;
    transfer_t operation;
    longint strobe_edge;
    names = '{"ARM write", "DISARM write", "RATE_PENDING write", "ENABLE_PENDING write"};
    start_up();
    configure(8, 11, 32'h0000_0F00);
    traffic_channels = '{8, 9, 10, 11};
    sample_kind = SAMPLES_RANDOM;
    traffic_gap = 2;
    traffic_mode = TRAFFIC_ROTATE;

    foreach (names[kind]) begin
      early_count[kind] = 0;
      late_count[kind] = 0;
      note($sformatf("%s swept across the event edge", names[kind]));
      for (int trial = 0; trial < 26; trial++) begin
        int channel;
        int delay;
        int cycles_ahead;
        channel = kind;
        delay = (trial % 2) * 2;
        cycles_ahead = 2 + trial / 2;

        // Prepare a channel whose load is visible in every register
        write_register(ADDRESS_CTRL, 32'(delay));
        set_rate(channel, random_rate());
        write_register(ADDRESS_ENABLE_PENDING, pending_enables() ^ (32'h1 << channel));
        write_register((kind == 0) ? ADDRESS_DISARM : ADDRESS_ARM, 32'h1 << channel);
        case (kind)
          0: operation = make_transfer(ADDRESS_ARM, 1, 32'h1 << channel);
          1: operation = make_transfer(ADDRESS_DISARM, 1, 32'h1 << channel);
          2: operation = make_transfer(ADDRESS_RATE_PENDING + 12'(4 * channel), 1, random_rate());
          default: operation = make_transfer(ADDRESS_ENABLE_PENDING, 1, pending_enables() ^ (32'h1 << channel));
        endcase

        // Launch the strobe and the write, and keep the model out of both
        snapshot = model.copy();
        transfers.delete();
        transfers.push_back(operation);
        ahb_start(0);
        strobe_edge = edge_count + cycles_ahead;
        strobe_edges.push_back(strobe_edge);
        ahb_wait();
        if (!transfers[0].done || transfers[0].error) begin
          fail($sformatf("%s to %h not completed with OKAY", names[kind], transfers[0].address));
        end
        wait_until_edge(strobe_edge + delay + 4);

        // Both legal orders, from the state before either
        early = snapshot.copy();
        early.access(operation.address, 1, 3'b010, operation.write_data, error, value);
        early.sync_event(1);
        late = snapshot.copy();
        late.sync_event(1);
        late.access(operation.address, 1, 3'b010, operation.write_data, error, value);

        addresses = '{ADDRESS_ARM, ADDRESS_ENABLE_ACTIVE, ADDRESS_ENABLE_PENDING,
                      ADDRESS_RATE_ACTIVE + 12'(4 * channel), ADDRESS_RATE_PENDING + 12'(4 * channel)};
        match_early = 1;
        match_late = 1;
        foreach (addresses[index]) begin
          raw_read(addresses[index], value, error);
          early.access(addresses[index], 0, 3'b010, '0, error, expected_early);
          late.access(addresses[index], 0, 3'b010, '0, error, expected_late);
          match_early &= (value == expected_early);
          match_late &= (value == expected_late);
          if (value != expected_early && value != expected_late) begin
            fail($sformatf("%s, strobe %0d cycles ahead: %h reads %h, expected %h or %h", names[kind], cycles_ahead,
                           addresses[index], value, expected_early, expected_late));
          end
        end
        if (match_early) begin
          early_count[kind]++;
          model.adopt_channel(early, channel);
        end else if (match_late) begin
          late_count[kind]++;
          model.adopt_channel(late, channel);
        end else begin
          fail($sformatf("%s, strobe %0d cycles ahead: registers mix both orders", names[kind], cycles_ahead));
          model.adopt_channel(late, channel);
        end
      end
      note($sformatf("%s: applied before the event %0d times, after it %0d times", names[kind], early_count[kind],
                     late_count[kind]));
      if (early_count[kind] == 0 || late_count[kind] == 0) begin
        fail($sformatf("%s sweep did not cross the event edge", names[kind]));
      end
    end

    note("loaded channels under traffic");
    write_register(ADDRESS_CTRL, 32'h0000_0000);
    write_register(ADDRESS_ENABLE_PENDING, 32'h0000_0F0F);
    write_register(ADDRESS_ARM, 32'h0000_000F);
    sync_now();
    use_channels(0, 11);
    traffic_gap = 1;
    traffic_mode = TRAFFIC_MIX;
    wait_edges(800);
    check_register(ADDRESS_EVENT_COUNT);
    drain();
  endtask

  task automatic finish_run();
    if (model.invariant_errors != 0) begin
      fail($sformatf("model reports %0d broken invariants", model.invariant_errors));
    end
    if (outputs_checked > 0) begin
      if (latency_min != latency_max) begin
        fail($sformatf("latency ranges from %0d to %0d edges", latency_min, latency_max));
      end
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    note($sformatf("%0d outputs checked, %0d slots processed, %0d events, %0d AHB transfers", outputs_checked,
                   model.slots_processed, model.events_acted, transfers_completed));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin : main
    read_settings();
    model = new(TAPS);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      square_period[channel] = 0;
      tone_cycles[channel] = 0.0;
      tone_amplitude[channel] = 0.0;
      sample_count[channel] = 0;
      gain_seen[channel] = 0;
      gain_power[channel] = 0.0;
    end

    // Start the time count so that its low word wraps at edge 3000 of the error run
    if (test_name == "errors") begin
      time_start = 48'h0ABD_0000_0000 - 48'd3000;
    end else begin
      time_start = {16'(random_word()), random_word()};
    end
    $display("[%s] seed %0d, sclk %0.5f ns, hclk %0.1f ns", test_name, seed, sclk_period_ns, HCLK_PERIOD_NS);

    fork
      run_sclk();
      run_hclk();
      sample_edges();
      observe_and_drive();
      watch_fabric_reset();
      ahb_agent();
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "schedules": test_schedules();
      "rates": test_rates();
      "saturate": test_saturate();
      "rearm": test_rearm();
      "strobes": test_strobes();
      "sreset": test_sreset();
      "hreset": test_hreset();
      "errors": test_errors();
      "tone": test_tone();
      "meet": test_meet();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
