// Two-copy testbench

`timescale 1ns / 1fs

module rsmp_pair_tb;

  import rsmp_model_pkg::*;

  // Copy k of a column of N copies is programmed with N - 1 - k
  localparam int COPY0_SYNC_DELAY = 1;
  localparam int COPY1_SYNC_DELAY = 0;

  // A strobe sampled on copy 0's tbus_s_sync at edge t must act on edge t + 3 in both copies: one
  // edge per copy on the way up, plus the two edges that the event takes after its tap
  localparam int ALIGNED_EVENT = 3;

  real sclk_period = 0.90422;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam realtime WATCHDOG = 60000.0;
  localparam int AHB_TIMEOUT = 64;
  localparam int LATE_SLACK = 4;
  localparam int SRST_HCLK_CYCLES = 12;
  localparam int SETTLE_HCLK_CYCLES = 6;
  localparam int PRINTED_FAILURES = 3;
  localparam int PROBE = 31;
  localparam int IDLE_CHANNEL = 30;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CAPS = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_ARM = 12'h00C;
  localparam logic [11:0] ADDRESS_ENABLE_PENDING = 12'h014;
  localparam logic [11:0] ADDRESS_ENABLE_ACTIVE = 12'h018;
  localparam logic [11:0] ADDRESS_EVENT_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_SYNC_TIME_LO = 12'h020;
  localparam logic [11:0] ADDRESS_RATE_PENDING = 12'h100;
  localparam logic [11:0] ADDRESS_RATE_ACTIVE = 12'h200;

  // Clocks, resets and the bus
  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic        srst_n [2] = '{1'b0, 1'b0};
  logic        hresetn [2] = '{1'b0, 1'b0};
  logic        tbus_s_sync = 1'b0;
  logic [47:0] tbus_s_time = '0;
  wire         seam_sync;
  wire  [47:0] seam_time;
  wire         tbus_n_sync;
  wire  [47:0] tbus_n_time;

  // Sample ports of each copy
  logic        din_valid [2] = '{1'b0, 1'b0};
  logic [4:0]  din_tag [2] = '{5'd0, 5'd0};
  logic [15:0] din_i0 [2] = '{16'd0, 16'd0};
  logic [15:0] din_q0 [2] = '{16'd0, 16'd0};
  logic [15:0] din_i1 [2] = '{16'd0, 16'd0};
  logic [15:0] din_q1 [2] = '{16'd0, 16'd0};
  wire  [1:0]  dout_valid [2];
  wire  [4:0]  dout_tag0 [2];
  wire  [4:0]  dout_tag1 [2];
  wire  [15:0] dout_i0 [2];
  wire  [15:0] dout_q0 [2];
  wire  [15:0] dout_i1 [2];
  wire  [15:0] dout_q1 [2];

  // AHB ports of each copy
  logic        ahb_hsel [2] = '{1'b0, 1'b0};
  logic [11:0] ahb_haddr [2] = '{12'd0, 12'd0};
  logic [1:0]  ahb_htrans [2] = '{HTRANS_IDLE, HTRANS_IDLE};
  logic        ahb_hwrite [2] = '{1'b0, 1'b0};
  logic [2:0]  ahb_hsize [2] = '{3'b010, 3'b010};
  logic [31:0] ahb_hwdata [2] = '{32'd0, 32'd0};
  wire  [31:0] ahb_hrdata [2];
  wire         ahb_hreadyout [2];
  wire         ahb_hresp [2];
  wire  [15:0] scan_out [2];

  rsmp u_copy0 (
    .sclk          (sclk),
    .srst_n        (srst_n[0]),
    .din_valid     (din_valid[0]),
    .din_tag       (din_tag[0]),
    .din_i0        (din_i0[0]),
    .din_q0        (din_q0[0]),
    .din_i1        (din_i1[0]),
    .din_q1        (din_q1[0]),
    .dout_valid    (dout_valid[0]),
    .dout_tag0     (dout_tag0[0]),
    .dout_tag1     (dout_tag1[0]),
    .dout_i0       (dout_i0[0]),
    .dout_q0       (dout_q0[0]),
    .dout_i1       (dout_i1[0]),
    .dout_q1       (dout_q1[0]),
    .hclk          (hclk),
    .hresetn       (hresetn[0]),
    .ahb_hsel      (ahb_hsel[0]),
    .ahb_haddr     (ahb_haddr[0]),
    .ahb_htrans    (ahb_htrans[0]),
    .ahb_hwrite    (ahb_hwrite[0]),
    .ahb_hsize     (ahb_hsize[0]),
    .ahb_hwdata    (ahb_hwdata[0]),
    .ahb_hready    (ahb_hreadyout[0]),
    .ahb_hrdata    (ahb_hrdata[0]),
    .ahb_hreadyout (ahb_hreadyout[0]),
    .ahb_hresp     (ahb_hresp[0]),
    .tbus_s_sync   (tbus_s_sync),
    .tbus_s_time   (tbus_s_time),
    .tbus_n_sync   (seam_sync),
    .tbus_n_time   (seam_time),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out[0])
  );

  rsmp u_copy1 (
    .sclk          (sclk),
    .srst_n        (srst_n[1]),
    .din_valid     (din_valid[1]),
    .din_tag       (din_tag[1]),
    .din_i0        (din_i0[1]),
    .din_q0        (din_q0[1]),
    .din_i1        (din_i1[1]),
    .din_q1        (din_q1[1]),
    .dout_valid    (dout_valid[1]),
    .dout_tag0     (dout_tag0[1]),
    .dout_tag1     (dout_tag1[1]),
    .dout_i0       (dout_i0[1]),
    .dout_q0       (dout_q0[1]),
    .dout_i1       (dout_i1[1]),
    .dout_q1       (dout_q1[1]),
    .hclk          (hclk),
    .hresetn       (hresetn[1]),
    .ahb_hsel      (ahb_hsel[1]),
    .ahb_haddr     (ahb_haddr[1]),
    .ahb_htrans    (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite[1]),
    .ahb_hsize     (ahb_hsize[1]),
    .ahb_hwdata    (ahb_hwdata[1]),
    .ahb_hready    (ahb_hreadyout[1]),
    .ahb_hrdata    (ahb_hrdata[1]),
    .ahb_hreadyout (ahb_hreadyout[1]),
    .ahb_hresp     (ahb_hresp[1]),
    .tbus_s_sync   (seam_sync),
    .tbus_s_time   (seam_time),
    .tbus_n_sync   (tbus_n_sync),
    .tbus_n_time   (tbus_n_time),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out[1])
  );

  // Check bookkeeping
  string       check_names [$];
  int unsigned samples [string];
  int unsigned failures [string];
  string       first_failure [string];
  longint      edge_count = 0;

  function automatic void declare(string name);
    check_names.push_back(name);
    samples[name] = 0;
    failures[name] = 0;
  endfunction

  // Callers build the detail only for a failure, because formatting it on every edge is slow
  function automatic void count(string name, bit ok, string detail = "");
    if (!samples.exists(name)) begin
      $display("pair: FAIL undeclared check %s", name);
      declare(name);
      failures[name]++;
    end
    samples[name]++;
    if (!ok) begin
      if (failures[name] == 0) begin
        first_failure[name] = $sformatf("edge %0d, %s", edge_count, detail);
      end
      if (failures[name] < PRINTED_FAILURES) begin
        $display("pair: FAIL %s: edge %0d, %s", name, edge_count, detail);
      end
      failures[name]++;
    end
  endfunction

  // Names of the checks of each copy
  string name_outputs [2];
  string name_latency [2];
  string name_lanes [2];
  string name_registers [2];
  string name_zero_in_reset [2];
  string name_error_in_reset [2];
  string name_first_after_srst [2];
  string name_ctrl_cleared [2];
  string name_first_after_hreset [2];
  string name_idle_in_hreset [2];
  string name_event_edge [2];
  string name_bus_in_reset [2];
  string name_invariants [2];
  string name_lane1 [2];
  string name_identity [2];

  localparam string NAME_IDENTICAL = "copies give identical outputs";
  localparam string NAME_SAME_EVENT = "sync event on the same edge in both copies";
  localparam string NAME_SEAM = "copy 1 tbus_s is copy 0's bus one edge later";
  localparam string NAME_NORTH = "copy 1 tbus_n is copy 0's bus two edges later";
  localparam string NAME_STROBE_THROUGH_RESET = "strobe forwarded through a copy in srst_n";
  localparam string NAME_LATENCY_EQUAL = "latency equal in both copies";
  localparam string NAME_FINISH = "run finishes before the watchdog";

  function automatic void declare_checks();
    for (int copy = 0; copy < 2; copy++) begin
      name_identity[copy] = $sformatf("copy %0d ID and CAPS", copy);
      name_outputs[copy] = $sformatf("copy %0d outputs match the model", copy);
      name_latency[copy] = $sformatf("copy %0d latency is %0d edges", copy, LATENCY);
      name_lanes[copy] = $sformatf("copy %0d lanes zero when not valid", copy);
      name_registers[copy] = $sformatf("copy %0d register accesses match the model", copy);
      name_zero_in_reset[copy] = $sformatf("copy %0d dout zero in srst_n", copy);
      name_error_in_reset[copy] = $sformatf("copy %0d ERROR during srst_n", copy);
      name_first_after_srst[copy] = $sformatf("copy %0d ERROR in the first hclk cycle after srst_n", copy);
      name_ctrl_cleared[copy] = $sformatf("copy %0d CTRL zero after srst_n", copy);
      name_first_after_hreset[copy] = $sformatf("copy %0d served in the first hclk cycle after hresetn", copy);
      name_idle_in_hreset[copy] = $sformatf("copy %0d slave idle during hresetn", copy);
      name_event_edge[copy] = $sformatf("copy %0d sync event SYNC_DELAY + 2 edges after its strobe", copy);
      name_bus_in_reset[copy] = $sformatf("bus forwarded through copy %0d in srst_n", copy);
      name_invariants[copy] = $sformatf("copy %0d model invariants hold", copy);
      name_lane1[copy] = $sformatf("copy %0d lane 1 carried samples", copy);
    end
    for (int copy = 0; copy < 2; copy++) begin
      declare(name_identity[copy]);
      declare(name_outputs[copy]);
      declare(name_latency[copy]);
      declare(name_lanes[copy]);
      declare(name_lane1[copy]);
      declare(name_registers[copy]);
      declare(name_event_edge[copy]);
    end
    declare(NAME_IDENTICAL);
    declare(NAME_SAME_EVENT);
    declare(NAME_LATENCY_EQUAL);
    declare(NAME_SEAM);
    declare(NAME_NORTH);
    declare(NAME_STROBE_THROUGH_RESET);
    for (int copy = 0; copy < 2; copy++) begin
      declare(name_bus_in_reset[copy]);
      declare(name_zero_in_reset[copy]);
      declare(name_error_in_reset[copy]);
      declare(name_first_after_srst[copy]);
      declare(name_ctrl_cleared[copy]);
      declare(name_idle_in_hreset[copy]);
      declare(name_first_after_hreset[copy]);
      declare(name_invariants[copy]);
    end
    declare(NAME_FINISH);
  endfunction

  // Random streams: one for each copy's samples and one for the rest
  logic [63:0] random_state [3];

  function automatic logic [31:0] random_word(int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 7;
    random_state[stream] ^= random_state[stream] << 17;
    return random_state[stream][63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_word(stream) % limit);
  endfunction

  function automatic int loud_sample(int stream);
    int magnitude;
    magnitude = 12000 + random_below(stream, 20000);
    return random_below(stream, 2) ? magnitude : -magnitude;
  endfunction

  function automatic int sync_delay_of(int copy);
    return (copy == 0) ? COPY0_SYNC_DELAY : COPY1_SYNC_DELAY;
  endfunction

  // Clocks
  realtime hclk_offset = -1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", sclk_period)) begin
      $display("pair: sclk period %0.5f ns", sclk_period);
    end
    forever begin
      #(sclk_period / 2.0);
      sclk = ~sclk;
    end
  end

  initial begin
    wait (hclk_offset >= 0.0);
    #(hclk_offset);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Traffic settings
  rsmp_model   model [2];
  bit          traffic_on = 0;
  bit          mirror = 0;
  int          stream [2][$];
  int          last_tag [2] = '{0, 0};
  longint      strobe_edges [$];
  logic [47:0] time_start = '0;

  // Probe window of a strobe that both copies take. The probe channel holds every slot of the
  // window, loud before it and silent from one edge ahead of the aligned event, so that the
  // restart slot is the first one whose output is exactly zero.
  bit          probe_open = 0;
  longint      probe_first = 0;
  longint      probe_silent = 0;
  longint      probe_last = 0;
  bit          probe_zero [2][longint];

  // Window in which only armed channels hold slots, around a strobe without a probe
  bit          focus_open = 0;
  longint      focus_first = 0;
  longint      focus_last = 0;
  int          focus_channels [$];

  // Values driven for the next edge, and the bus as each copy sampled it on the last edge
  bit          drive_valid [2] = '{0, 0};
  int          drive_tag [2] = '{0, 0};
  int          drive_sample [2][4];
  bit          drive_strobe = 0;
  logic [47:0] drive_time = '0;
  bit          bus_strobe [2] = '{0, 0};
  logic [47:0] bus_time [2] = '{48'd0, 48'd0};

  // Sample domain reset of each copy as seen at the pin
  bit          in_reset [2] = '{0, 0};
  longint      entry_edge [2] = '{-100, -100};
  longint      exit_edge [2] = '{-100, -100};

  // Scoreboard
  typedef struct {
    longint       slot_edge;
    int           count;
    rsmp_sample_t lane [2];
  } expected_t;

  expected_t expected [2][$];
  int        latency_min [2] = '{1 << 30, 1 << 30};
  int        latency_max [2] = '{-1, -1};
  int        outputs_seen [2] = '{0, 0};
  int        lane1_seen [2] = '{0, 0};
  longint    compare_from = -1;

  // Advance the models on every sclk edge
  initial begin : sample_edges
    forever begin
      @(posedge sclk);
      edge_count++;

      bus_strobe[1] = bus_strobe[0];
      bus_time[1] = bus_time[0];
      bus_strobe[0] = drive_strobe;
      bus_time[0] = drive_time;

      for (int copy = 0; copy < 2; copy++) begin
        // The domain ignores slots and strobes from the first edge that samples srst_n low until
        // two edges after the edge that samples it high
        if (!srst_n[copy] && !in_reset[copy]) begin
          in_reset[copy] = 1;
          entry_edge[copy] = edge_count;
          exit_edge[copy] = -1;
          if (model[copy] != null) begin
            model[copy].enter_reset();
          end
        end
        if (srst_n[copy] && in_reset[copy] && exit_edge[copy] < 0) begin
          exit_edge[copy] = edge_count;
        end
        if (in_reset[copy] && exit_edge[copy] >= 0 && edge_count >= exit_edge[copy] + 2) begin
          in_reset[copy] = 0;
          if (model[copy] != null) begin
            model[copy].leave_reset();
          end
        end

        if (model[copy] != null) begin
          model[copy].clock(edge_count, drive_valid[copy], drive_tag[copy], drive_sample[copy][0],
                            drive_sample[copy][1], drive_sample[copy][2], drive_sample[copy][3], bus_strobe[copy],
                            bus_time[copy]);
          if (model[copy].closed_count > 0) begin
            expected_t item;
            item.slot_edge = edge_count;
            item.count = model[copy].closed_count;
            item.lane[0] = model[copy].closed[0];
            item.lane[1] = model[copy].closed[(item.count > 1) ? 1 : 0];
            expected[copy].push_back(item);
          end
        end
      end
    end
  end

  function automatic string lane_text(int copy, int lane);
    if (lane == 0) begin
      return $sformatf("tag %0d I %0d Q %0d", dout_tag0[copy], $signed(dout_i0[copy]), $signed(dout_q0[copy]));
    end
    return $sformatf("tag %0d I %0d Q %0d", dout_tag1[copy], $signed(dout_i1[copy]), $signed(dout_q1[copy]));
  endfunction

  function automatic bit lane_matches(int copy, int lane, rsmp_sample_t sample);
    if (lane == 0) begin
      return dout_tag0[copy] === 5'(sample.tag) && dout_i0[copy] === 16'(sample.i) && dout_q0[copy] === 16'(sample.q);
    end
    return dout_tag1[copy] === 5'(sample.tag) && dout_i1[copy] === 16'(sample.i) && dout_q1[copy] === 16'(sample.q);
  endfunction

  // Check one copy's outputs against its model, half a cycle after the edge
  function automatic void check_outputs(int copy);
    longint now;
    int latency;
    bit ok;
    expected_t item;
    now = edge_count;

    // Judge nothing while srst_n passes the synchronizer, then drop what it killed
    if (now >= entry_edge[copy] && now < entry_edge[copy] + 2) begin
      return;
    end
    if (now == entry_edge[copy] + 2) begin
      expected[copy].delete();
    end
    if (in_reset[copy]) begin
      ok = {dout_valid[copy], dout_tag0[copy], dout_tag1[copy], dout_i0[copy], dout_q0[copy], dout_i1[copy],
            dout_q1[copy]} === '0;
      count(name_zero_in_reset[copy], ok, ok ? "" : $sformatf("dout_valid %b, %s", dout_valid[copy], lane_text(copy, 0)));
      return;
    end

    if (dout_valid[copy] !== 2'b11) begin
      ok = (dout_valid[copy] === 2'b00 || dout_valid[copy] === 2'b01)
           && {dout_tag1[copy], dout_i1[copy], dout_q1[copy]} === '0
           && (dout_valid[copy] === 2'b01 || {dout_tag0[copy], dout_i0[copy], dout_q0[copy]} === '0);
      count(name_lanes[copy], ok, ok ? "" : $sformatf("dout_valid %b, lane 0 %s, lane 1 %s", dout_valid[copy],
                                                      lane_text(copy, 0), lane_text(copy, 1)));
    end

    if (dout_valid[copy] !== 2'b00) begin
      if (dout_valid[copy] === 2'b11) begin
        lane1_seen[copy]++;
      end
      if (dout_tag0[copy] === 5'(PROBE)) begin
        probe_zero[copy][now - LATENCY] = dout_i0[copy] === '0 && dout_q0[copy] === '0
                                          && (dout_valid[copy] !== 2'b11 || (dout_i1[copy] === '0
                                                                             && dout_q1[copy] === '0));
      end
      if (expected[copy].size() == 0) begin
        count(name_outputs[copy], 0, $sformatf("unexpected output, dout_valid %b, lane 0 %s", dout_valid[copy],
                                               lane_text(copy, 0)));
      end else begin
        item = expected[copy].pop_front();
        latency = int'(now - item.slot_edge);
        latency_min[copy] = (latency < latency_min[copy]) ? latency : latency_min[copy];
        latency_max[copy] = (latency > latency_max[copy]) ? latency : latency_max[copy];
        outputs_seen[copy]++;
        count(name_latency[copy], latency == LATENCY,
              latency == LATENCY ? "" : $sformatf("slot at edge %0d left after %0d edges", item.slot_edge, latency));
        ok = (dout_valid[copy] === ((item.count == 2) ? 2'b11 : 2'b01)) && lane_matches(copy, 0, item.lane[0])
             && (item.count == 1 || lane_matches(copy, 1, item.lane[1]));
        count(name_outputs[copy], ok,
              ok ? "" : $sformatf("slot at edge %0d: dout_valid %b, lane 0 %s, lane 1 %s; expected %0d bins, %0d %0d %0d, %0d %0d %0d",
                                  item.slot_edge, dout_valid[copy], lane_text(copy, 0), lane_text(copy, 1), item.count,
                                  item.lane[0].tag, item.lane[0].i, item.lane[0].q, item.lane[1].tag,
                                  item.lane[1].i, item.lane[1].q));
      end
    end

    // Report outputs that never came
    while (expected[copy].size() > 0 && expected[copy][0].slot_edge + LATENCY + LATE_SLACK < now) begin
      item = expected[copy].pop_front();
      count(name_outputs[copy], 0, $sformatf("no output for the slot of channel %0d at edge %0d", item.lane[0].tag,
                                             item.slot_edge));
    end
  endfunction

  // Compare the two copies' outputs on one edge
  function automatic void compare_copies();
    bit same;
    same = dout_valid[0] === dout_valid[1] && dout_tag0[0] === dout_tag0[1] && dout_tag1[0] === dout_tag1[1]
           && dout_i0[0] === dout_i0[1] && dout_q0[0] === dout_q0[1] && dout_i1[0] === dout_i1[1]
           && dout_q1[0] === dout_q1[1];
    count(NAME_IDENTICAL, same,
          same ? "" : $sformatf("copy 0 dout_valid %b, %s, %s; copy 1 dout_valid %b, %s, %s", dout_valid[0],
                                lane_text(0, 0), lane_text(0, 1), dout_valid[1], lane_text(1, 0), lane_text(1, 1)));
  endfunction

  // Check the bus at the seam and at copy 1's north pins
  function automatic void check_bus();
    bit seam_ok;
    bit north_ok;
    seam_ok = seam_sync === bus_strobe[0] && seam_time === bus_time[0];
    north_ok = tbus_n_sync === bus_strobe[1] && tbus_n_time === bus_time[1];
    count(NAME_SEAM, seam_ok,
          seam_ok ? "" : $sformatf("seam %b %h, expected %b %h", seam_sync, seam_time, bus_strobe[0], bus_time[0]));
    count(NAME_NORTH, north_ok,
          north_ok ? "" : $sformatf("tbus_n %b %h, expected %b %h", tbus_n_sync, tbus_n_time, bus_strobe[1],
                                    bus_time[1]));
    if (!srst_n[0]) begin
      count(name_bus_in_reset[0], seam_ok, "seam differs while copy 0 is in srst_n");
      if (bus_strobe[0]) begin
        count(NAME_STROBE_THROUGH_RESET, seam_sync === 1'b1, "strobe lost at the seam");
      end
    end
    if (!srst_n[1]) begin
      count(name_bus_in_reset[1], north_ok, "tbus_n differs while copy 1 is in srst_n");
      if (bus_strobe[1]) begin
        count(NAME_STROBE_THROUGH_RESET, tbus_n_sync === 1'b1, "strobe lost at copy 1's tbus_n");
      end
    end
  endfunction

  // Choose the slot of one copy for the next edge
  function automatic void next_slot(int copy, longint target);
    int tag;
    if (probe_open && target >= probe_first && target <= probe_last) begin
      drive_valid[copy] = 1;
      drive_tag[copy] = PROBE;
      for (int index = 0; index < 4; index++) begin
        drive_sample[copy][index] = (target < probe_silent) ? loud_sample(copy) : 0;
      end
      return;
    end
    drive_valid[copy] = traffic_on && stream[copy].size() > 0 && random_below(copy, 16) != 0;
    if (focus_open && target >= focus_first && target <= focus_last) begin
      drive_valid[copy] = 1;
      tag = focus_channels[random_below(copy, focus_channels.size())];
    end else if (drive_valid[copy]) begin
      tag = (random_below(copy, 4) == 0) ? last_tag[copy] : stream[copy][random_below(copy, stream[copy].size())];
      last_tag[copy] = tag;
    end else begin
      tag = random_below(copy, 32);
    end
    drive_tag[copy] = tag;
    for (int index = 0; index < 4; index++) begin
      drive_sample[copy][index] = int'($signed(16'(random_word(copy))));
    end
  endfunction

  // Check the last edge, then drive the next one, half a cycle after each edge
  initial begin : observe_and_drive
    longint target;
    forever begin
      @(negedge sclk);
      if (edge_count >= 3) begin
        check_outputs(0);
        check_outputs(1);
        if (compare_from >= 0 && edge_count >= compare_from) begin
          compare_copies();
        end
        check_bus();
      end

      target = edge_count + 1;
      next_slot(0, target);
      if (mirror) begin
        drive_valid[1] = drive_valid[0];
        drive_tag[1] = drive_tag[0];
        drive_sample[1] = drive_sample[0];
      end else begin
        next_slot(1, target);
      end
      drive_strobe = 0;
      if (strobe_edges.size() > 0 && strobe_edges[0] < target) begin
        count(NAME_SAME_EVENT, 0, $sformatf("strobe for edge %0d scheduled too late", strobe_edges[0]));
        void'(strobe_edges.pop_front());
      end
      if (strobe_edges.size() > 0 && strobe_edges[0] == target) begin
        drive_strobe = 1;
        void'(strobe_edges.pop_front());
      end
      drive_time = time_start + 48'(target);

      for (int copy = 0; copy < 2; copy++) begin
        din_valid[copy] = drive_valid[copy];
        din_tag[copy] = 5'(drive_tag[copy]);
        din_i0[copy] = 16'(drive_sample[copy][0]);
        din_q0[copy] = 16'(drive_sample[copy][1]);
        din_i1[copy] = 16'(drive_sample[copy][2]);
        din_q1[copy] = 16'(drive_sample[copy][3]);
      end
      tbus_s_sync = drive_strobe;
      tbus_s_time = drive_time;
    end
  end

  task automatic wait_until_edge(longint target);
    while (edge_count < target) begin
      @(negedge sclk);
    end
  endtask

  task automatic wait_edges(int edges);
    wait_until_edge(edge_count + edges);
  endtask

  // Watch each slave while its hresetn is held, 1 ns before each hclk edge
  initial begin : watch_fabric_reset
    bit held [2];
    held = '{0, 0};
    forever begin
      @(posedge hclk);
      #(HCLK_PERIOD - 1.0);
      for (int copy = 0; copy < 2; copy++) begin
        if (!hresetn[copy]) begin
          if (held[copy]) begin
            count(name_idle_in_hreset[copy], ahb_hreadyout[copy] === 1'b1 && ahb_hresp[copy] === 1'b0,
                  (ahb_hreadyout[copy] === 1'b1 && ahb_hresp[copy] === 1'b0) ? ""
                    : $sformatf("hreadyout %b, hresp %b", ahb_hreadyout[copy], ahb_hresp[copy]));
          end
          held[copy] = 1;
        end else begin
          held[copy] = 0;
        end
      end
    end
  end

  // AHB-Lite master of one copy. The address phase is driven 1 ns after an hclk edge, on the
  // current drive point when at_once is set, and the response is sampled 1 ns before the edge
  // that ends the data phase.
  task automatic ahb_transfer(input int copy, input logic [11:0] address, input bit write,
                              input logic [31:0] write_data, output bit error, output logic [31:0] read_data,
                              output bit done, input bit at_once = 0);
    logic ready;
    if (!at_once) begin
      @(posedge hclk);
      #1.0;
    end
    ahb_hsel[copy] = 1;
    ahb_htrans[copy] = HTRANS_NONSEQ;
    ahb_haddr[copy] = address;
    ahb_hwrite[copy] = write;
    ahb_hsize[copy] = 3'b010;
    @(posedge hclk);
    #1.0;
    ahb_hsel[copy] = 0;
    ahb_htrans[copy] = HTRANS_IDLE;
    ahb_hwdata[copy] = write ? write_data : random_word(2);
    done = 0;
    error = 1;
    read_data = 'x;
    for (int cycle = 0; cycle < AHB_TIMEOUT; cycle++) begin
      #(HCLK_PERIOD - 2.0);
      ready = ahb_hreadyout[copy];
      error = ahb_hresp[copy] !== 1'b0;
      read_data = ahb_hrdata[copy];
      @(posedge hclk);
      #1.0;
      if (ready === 1'b1) begin
        done = 1;
        break;
      end
    end
  endtask

  // One access, checked against the copy's model
  task automatic access(int copy, logic [11:0] address, bit write, logic [31:0] write_data,
                        output logic [31:0] read_data);
    bit error;
    bit done;
    bit model_error;
    logic [31:0] model_data;
    bit ok;
    ahb_transfer(copy, address, write, write_data, error, read_data, done);
    model[copy].access(address, write, 3'b010, write_data, model_error, model_data);
    ok = done && error == model_error && (!error || read_data === '0)
         && (write || error || read_data === model_data);
    count(name_registers[copy], ok,
          ok ? "" : $sformatf("%s %h: done %b, %s, data %h; expected %s, data %h", write ? "write" : "read", address,
                              done, error ? "ERROR" : "OKAY", read_data, model_error ? "ERROR" : "OKAY", model_data));
  endtask

  task automatic write_register(int copy, logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    access(copy, address, 1, value, unused);
  endtask

  task automatic check_register(int copy, logic [11:0] address);
    logic [31:0] unused;
    access(copy, address, 0, '0, unused);
  endtask

  // Plans of the channels of each copy
  logic [31:0] plan_rate [2][32];
  logic [31:0] plan_enable [2];

  function automatic logic [31:0] random_rate();
    return random_word(2) | 32'h8000_0000;
  endfunction

  // Probe rates stay near 0.5, so that a bin stays open over many slots
  function automatic logic [31:0] probe_rate();
    return 32'h8000_0000 | (random_word(2) & 32'h07FF_FFFF);
  endfunction

  function automatic logic [31:0] channel_mask(int copy);
    logic [31:0] mask;
    mask = '0;
    for (int index = 0; index < stream[copy].size(); index++) begin
      mask[stream[copy][index]] = 1;
    end
    return mask;
  endfunction

  // Give one copy new rates for the channels of its stream and the probe, all enabled
  function automatic void plan_channels(int copy);
    for (int index = 0; index < stream[copy].size(); index++) begin
      plan_rate[copy][stream[copy][index]] = random_rate();
    end
    plan_rate[copy][PROBE] = probe_rate();
    plan_enable[copy] = channel_mask(copy) | (32'h1 << PROBE);
    plan_enable[copy][IDLE_CHANNEL] = 0;
  endfunction

  task automatic use_channels(int copy, int first, int last);
    stream[copy].delete();
    for (int channel = first; channel <= last; channel++) begin
      stream[copy].push_back(channel);
    end
    stream[copy].push_back(IDLE_CHANNEL);
  endtask

  // Write SYNC_DELAY, the planned rates of rate_mask and the enables, then arm arm_mask
  task automatic program_copy(int copy, logic [31:0] rate_mask, logic [31:0] arm_mask);
    write_register(copy, ADDRESS_CTRL, 32'(sync_delay_of(copy)));
    for (int channel = 0; channel < 32; channel++) begin
      if (rate_mask[channel]) begin
        write_register(copy, ADDRESS_RATE_PENDING + 12'(4 * channel), plan_rate[copy][channel]);
      end
    end
    write_register(copy, ADDRESS_ENABLE_PENDING, plan_enable[copy]);
    write_register(copy, ADDRESS_ARM, arm_mask);
    check_register(copy, ADDRESS_CTRL);
    check_register(copy, ADDRESS_ARM);
  endtask

  task automatic program_both(logic [31:0] rate_mask, logic [31:0] arm_mask);
    fork
      program_copy(0, rate_mask, arm_mask);
      program_copy(1, rate_mask, arm_mask);
    join
  endtask

  task automatic check_active(int copy, logic [31:0] mask);
    check_register(copy, ADDRESS_ENABLE_ACTIVE);
    check_register(copy, ADDRESS_EVENT_COUNT);
    check_register(copy, ADDRESS_SYNC_TIME_LO);
    for (int channel = 0; channel < 32; channel++) begin
      if (mask[channel]) begin
        check_register(copy, ADDRESS_RATE_ACTIVE + 12'(4 * channel));
      end
    end
  endtask

  // Send one strobe that both copies take and find its event in each from the probe channel. A
  // comparison that is off starts with the outputs of the first slot after the aligned event.
  task automatic sync_both(string reason, bit start_compare);
    longint strobe_edge;
    longint aligned;
    longint observed [2];
    longint required [2];
    strobe_edge = edge_count + 12;
    aligned = strobe_edge + ALIGNED_EVENT;
    probe_first = aligned - 8;
    probe_silent = aligned - 1;
    probe_last = aligned + 3;
    probe_zero[0].delete();
    probe_zero[1].delete();
    probe_open = 1;
    if (start_compare && compare_from < 0) begin
      compare_from = aligned + LATENCY;
    end
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(probe_last + LATENCY + LATE_SLACK);
    probe_open = 0;

    for (int copy = 0; copy < 2; copy++) begin
      observed[copy] = -1;
      for (longint slot_edge = probe_silent; slot_edge <= probe_last; slot_edge++) begin
        if (probe_zero[copy].exists(slot_edge) && probe_zero[copy][slot_edge]) begin
          observed[copy] = slot_edge;
          break;
        end
      end
      required[copy] = strobe_edge + copy + sync_delay_of(copy) + 2;
      count(name_event_edge[copy], observed[copy] == required[copy],
            $sformatf("strobe at edge %0d, event on edge %0d, expected %0d", strobe_edge, observed[copy],
                      required[copy]));
    end
    $display("pair: %s, strobe at edge %0d, sync event on edge %0d in copy 0 and %0d in copy 1", reason,
             strobe_edge, observed[0], observed[1]);
    count(NAME_SAME_EVENT, observed[0] == observed[1] && observed[0] >= 0,
          $sformatf("strobe at edge %0d makes its event on edge %0d in copy 0 and %0d in copy 1", strobe_edge,
                    observed[0], observed[1]));
  endtask

  // Send one strobe with armed channels in every slot around its event, so that outputs on both
  // sides of the event edge are compared
  task automatic sync_traffic(string reason, logic [31:0] armed);
    longint strobe_edge;
    longint aligned;
    strobe_edge = edge_count + 12;
    aligned = strobe_edge + ALIGNED_EVENT;
    focus_channels.delete();
    for (int channel = 0; channel < 32; channel++) begin
      if (armed[channel]) begin
        focus_channels.push_back(channel);
      end
    end
    focus_first = aligned - 3;
    focus_last = aligned + 3;
    focus_open = 1;
    strobe_edges.push_back(strobe_edge);
    $display("pair: %s, strobe at edge %0d, armed channels in every slot from edge %0d to %0d", reason, strobe_edge,
             focus_first, focus_last);
    wait_until_edge(focus_last + LATENCY + LATE_SLACK);
    focus_open = 0;
  endtask

  // Program both copies alike, arm every channel and load them on one strobe
  task automatic resync(string reason);
    logic [31:0] rate_mask;
    stream[1] = stream[0];
    plan_channels(0);
    plan_rate[1] = plan_rate[0];
    plan_enable[1] = plan_enable[0];
    rate_mask = channel_mask(0) | (32'h1 << PROBE);
    program_both(rate_mask, 32'hFFFF_FFFF);
    mirror = 1;
    sync_both(reason, 1);
    fork
      check_active(0, rate_mask);
      check_active(1, rate_mask);
    join
  endtask

  // Start-up: both resets, then the identity of each copy
  task automatic start_up();
    bit error;
    bit done;
    logic [31:0] identity [2];
    logic [31:0] caps [2];
    int taps;
    repeat (4) @(posedge hclk);
    #1.0;
    hresetn = '{1'b1, 1'b1};
    repeat (4) @(posedge hclk);
    @(negedge sclk);
    #0.1;
    srst_n = '{1'b1, 1'b1};
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    for (int copy = 0; copy < 2; copy++) begin
      ahb_transfer(copy, ADDRESS_ID, 0, '0, error, identity[copy], done);
      count(name_identity[copy], done && !error && identity[copy] === ID_VALUE,
            $sformatf("ID %h, error %b", identity[copy], error));
      ahb_transfer(copy, ADDRESS_CAPS, 0, '0, error, caps[copy], done);
      count(name_identity[copy], done && !error && caps[copy][15:8] === 8'd32 && caps[copy][7:0] >= 6
                                 && caps[copy][7:0] <= 10 && caps[copy][31:16] === '0,
            $sformatf("CAPS %h, error %b", caps[copy], error));
    end
    count(name_identity[1], caps[0] === caps[1], $sformatf("CAPS %h in copy 0, %h in copy 1", caps[0], caps[1]));
    taps = int'(caps[0][7:0]);
    if (taps < 6 || taps > 10) begin
      taps = 8;
    end
    $display("pair: both copies out of reset, TAPS %0d", taps);
    for (int copy = 0; copy < 2; copy++) begin
      model[copy] = new(taps);
    end

    // Compare from here, because both copies left reset together and hold their reset values
    compare_from = edge_count + 1;
  endtask

  // Same samples and programming apart from SYNC_DELAY, through a rate change on the bus
  task automatic run_mirror();
    logic [31:0] change_mask;
    $display("pair: same samples in both copies, SYNC_DELAY %0d in copy 0 and %0d in copy 1", COPY0_SYNC_DELAY,
             COPY1_SYNC_DELAY);
    use_channels(0, 0, 11);
    traffic_on = 1;
    resync("first configuration");
    wait_edges(600);

    $display("pair: rate change armed in both copies");
    change_mask = 32'h0000_003F | (32'h1 << PROBE);
    for (int channel = 0; channel < 32; channel++) begin
      if (change_mask[channel]) begin
        plan_rate[0][channel] = (channel == PROBE) ? probe_rate() : random_rate();
      end
    end
    plan_enable[0][11] = 0;
    plan_enable[0][12] = 1;
    stream[0].push_back(12);
    plan_rate[0][12] = random_rate();
    change_mask[11] = 1;
    change_mask[12] = 1;
    plan_rate[1] = plan_rate[0];
    plan_enable[1] = plan_enable[0];
    program_both(change_mask, change_mask);
    sync_both("rate change", 0);
    fork
      check_active(0, change_mask);
      check_active(1, change_mask);
    join
    wait_edges(600);

    change_mask = 32'h0000_07C0;
    for (int channel = 6; channel <= 10; channel++) begin
      plan_rate[0][channel] = random_rate();
    end
    plan_rate[1] = plan_rate[0];
    program_both(change_mask, change_mask);
    sync_traffic("rate change under traffic", change_mask);
    fork
      check_active(0, change_mask);
      check_active(1, change_mask);
    join
    wait_edges(600);
  endtask

  // Different samples and rates in each copy, each against its own model
  task automatic run_separate();
    logic [31:0] rate_mask [2];
    $display("pair: different samples and rates in each copy");
    compare_from = -1;
    mirror = 0;
    use_channels(0, 0, 9);
    use_channels(1, 14, 27);
    for (int copy = 0; copy < 2; copy++) begin
      plan_channels(copy);
      rate_mask[copy] = channel_mask(copy) | (32'h1 << PROBE);
    end
    fork
      program_copy(0, rate_mask[0], 32'hFFFF_FFFF);
      program_copy(1, rate_mask[1], 32'hFFFF_FFFF);
    join
    sync_both("separate streams", 0);
    fork
      check_active(0, rate_mask[0]);
      check_active(1, rate_mask[1]);
    join
    wait_edges(800);
  endtask

  // srst_n of one copy alone in mid-traffic, with a strobe that only the other copy takes
  task automatic sample_reset_alone(int copy);
    int other;
    int channel;
    bit error;
    bit done;
    logic [31:0] read_data;
    realtime released;
    other = 1 - copy;

    // Arm a change in the running copy, so that the strobe it alone takes shows at its outputs
    channel = stream[other][0];
    plan_rate[other][channel] = random_rate();
    write_register(other, ADDRESS_RATE_PENDING + 12'(4 * channel), plan_rate[other][channel]);
    write_register(other, ADDRESS_ARM, 32'h1 << channel);

    $display("pair: srst_n of copy %0d asserted in mid-traffic, copy %0d keeps running", copy, other);
    compare_from = -1;
    @(negedge sclk);
    #0.2;
    srst_n[copy] = 0;
    wait_edges(8);
    strobe_edges.push_back(edge_count + 4);
    $display("pair: strobe at edge %0d while copy %0d is in srst_n", edge_count + 4, copy);
    ahb_transfer(copy, ADDRESS_ID, 0, '0, error, read_data, done);
    count(name_error_in_reset[copy], done && error && read_data === '0,
          $sformatf("read of ID: done %b, error %b, data %h", done, error, read_data));
    check_register(other, ADDRESS_ID);
    repeat (SRST_HCLK_CYCLES) @(posedge hclk);

    // Release srst_n between the drive point of an access and the hclk edge that samples it
    #1.0;
    fork
      ahb_transfer(copy, ADDRESS_CTRL, 0, '0, error, read_data, done, 1);
      begin
        @(negedge sclk);
        #0.01;
        srst_n[copy] = 1;
        released = $realtime;
      end
    join
    count(name_first_after_srst[copy], done && error && read_data === '0,
          $sformatf("read of CTRL: done %b, error %b, data %h", done, error, read_data));
    $display("pair: srst_n of copy %0d released at %0.3f ns, first access %s", copy, released,
             !done ? "never completed" : error ? "ERROR" : "OKAY");
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);

    // Reset clears CTRL in the reset copy, and the strobe counted only in the other one
    access(copy, ADDRESS_CTRL, 0, '0, read_data);
    count(name_ctrl_cleared[copy], read_data === '0, $sformatf("CTRL %h", read_data));
    check_register(copy, ADDRESS_EVENT_COUNT);
    check_register(copy, ADDRESS_ENABLE_ACTIVE);
    check_active(other, 32'h1 << channel);
    resync($sformatf("copies resynchronized after srst_n of copy %0d", copy));
    wait_edges(300);
  endtask

  // hresetn of one copy alone in mid-traffic. The sample domains keep running, so the copies are
  // compared throughout, and a rate change armed before the reset is applied by a strobe during it.
  task automatic fabric_reset_alone(int copy);
    logic [31:0] change_mask;
    bit error;
    bit done;
    logic [31:0] read_data;
    change_mask = (32'h1 << stream[0][1]) | (32'h1 << stream[0][2]) | (32'h1 << PROBE);
    for (int channel = 0; channel < 32; channel++) begin
      if (change_mask[channel]) begin
        plan_rate[0][channel] = (channel == PROBE) ? probe_rate() : random_rate();
      end
    end
    plan_rate[1] = plan_rate[0];
    program_both(change_mask, change_mask);

    $display("pair: hresetn of copy %0d asserted in mid-traffic", copy);
    @(posedge hclk);
    #1.0;
    hresetn[copy] = 0;
    sync_both($sformatf("rate change during hresetn of copy %0d", copy), 0);
    check_register(1 - copy, ADDRESS_RATE_ACTIVE + 12'(4 * stream[0][1]));

    // Release hresetn on the drive point of an access
    @(posedge hclk);
    #1.0;
    hresetn[copy] = 1;
    ahb_transfer(copy, ADDRESS_CTRL, 0, '0, error, read_data, done, 1);
    count(name_first_after_hreset[copy], done && !error && read_data === 32'(sync_delay_of(copy)),
          $sformatf("read of CTRL: done %b, error %b, data %h", done, error, read_data));
    $display("pair: hresetn of copy %0d released, first access %s, CTRL %h", copy,
             !done ? "never completed" : error ? "ERROR" : "OKAY", read_data);
    check_active(copy, change_mask);
    resync($sformatf("copies rearmed after hresetn of copy %0d", copy));
    wait_edges(300);
  endtask

  // Final checks and the result line
  task automatic finish_run();
    int passed;
    int failed;
    traffic_on = 0;
    wait_edges(LATENCY + LATE_SLACK + 4);
    for (int copy = 0; copy < 2; copy++) begin
      count(name_outputs[copy], expected[copy].size() == 0,
            $sformatf("%0d outputs still expected after the drain", expected[copy].size()));
      count(name_invariants[copy], model[copy] != null && model[copy].invariant_errors == 0,
            "the model reports broken invariants");
      count(name_lane1[copy], lane1_seen[copy] > 0, "no edge with both lanes valid");
    end
    $display("pair: closing input to output latency, copy 0 %0d to %0d edges, copy 1 %0d to %0d edges",
             latency_min[0], latency_max[0], latency_min[1], latency_max[1]);
    count(NAME_LATENCY_EQUAL, latency_min[0] == latency_max[0] && latency_min[1] == latency_max[1]
                              && latency_max[0] == latency_max[1] && latency_max[0] >= 0,
          "latency differs between outputs or copies");
    $display("pair: %0d outputs checked in copy 0, %0d in copy 1, %0d compared edges", outputs_seen[0],
             outputs_seen[1], samples[NAME_IDENTICAL]);
    count(NAME_FINISH, 1);
    report(passed, failed);
    $finish;
  endtask

  function automatic void report(output int passed, output int failed);
    passed = 0;
    failed = 0;
    foreach (check_names[index]) begin
      string name;
      name = check_names[index];
      if (samples[name] == 0) begin
        $display("pair: FAIL %s, never sampled", name);
        failed++;
      end else if (failures[name] > 0) begin
        $display("pair: FAIL %s, %0d of %0d samples, first at %s", name, failures[name], samples[name],
                 first_failure[name]);
        failed++;
      end else begin
        $display("pair: pass %s, %0d samples", name, samples[name]);
        passed++;
      end
    end
    if (failed > 0) begin
      $error("pair: %0d checks failed", failed);
    end
    $display("result: %0d passed, %0d failed", passed, failed);
  endfunction

  initial begin : watchdog
    int passed;
    int failed;
    #(WATCHDOG);
    count(NAME_FINISH, 0, $sformatf("still running at %0.1f ns", $realtime));
    report(passed, failed);
    $finish;
  end

  initial begin : main
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int index = 0; index < 3; index++) begin
      random_state[index] = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed} ^ (64'(index + 1) << 40);
      repeat (4) void'(random_word(index));
    end
    hclk_offset = 0.001 * random_below(2, 4000);
    time_start = {16'(random_word(2)), random_word(2)};
    declare_checks();
    $display("pair: seed %0d, hclk offset %0.3f ns, SYNC_DELAY %0d in copy 0 and %0d in copy 1", seed, hclk_offset,
             COPY0_SYNC_DELAY, COPY1_SYNC_DELAY);

    start_up();
    run_mirror();
    run_separate();
    sample_reset_alone(0);
    fabric_reset_alone(0);
    sample_reset_alone(1);
    fabric_reset_alone(1);
    finish_run();
  end

endmodule
