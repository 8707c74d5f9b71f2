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
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CAPS = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_ARM = 12'h00C;
  localparam logic [11:0] ADDRESS_ENABLE_PENDING = 12'h014;
  localparam logic [11:0] ADDRESS_ENABLE_ACTIVE = 12'h018;
  localparam logic [11:0] ADDRESS_EVENT_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_SYNC_TIME_LO = 12'h020;
  localparam logic [11:0] ADDRESS_DISARM = 12'h010;
  localparam logic [11:0] ADDRESS_SYNC_TIME_HI = 12'h024;
  localparam logic [11:0] ADDRESS_ARM_TIME_LO = 12'h028;
  localparam logic [11:0] ADDRESS_ARM_TIME_HI = 12'h02C;
  localparam logic [11:0] ADDRESS_SAT_STATUS = 12'h030;
  localparam logic [11:0] ADDRESS_RATE_PENDING = 12'h100;
  localparam logic [11:0] ADDRESS_RATE_ACTIVE = 12'h200;

  // Clocks, resets and the bus
  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic        srst_n [2] = '{1'b0, 1'b0};
  logic        hresetn [2] = '{1'b0, 1'b0};
  logic        tbus_s_sync = 1'b0;
  logic [47:0] tbus_s_time = '0;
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

  // One sclk and one hclk drive both copies, as in a column
  rsmp_pair dut (
    .copy0_sclk           (sclk),
    .copy0_srst_n         (srst_n[0]),
    .copy0_din_valid      (din_valid[0]),
    .copy0_din_tag        (din_tag[0]),
    .copy0_din_i0         (din_i0[0]),
    .copy0_din_q0         (din_q0[0]),
    .copy0_din_i1         (din_i1[0]),
    .copy0_din_q1         (din_q1[0]),
    .copy0_dout_valid     (dout_valid[0]),
    .copy0_dout_tag0      (dout_tag0[0]),
    .copy0_dout_tag1      (dout_tag1[0]),
    .copy0_dout_i0        (dout_i0[0]),
    .copy0_dout_q0        (dout_q0[0]),
    .copy0_dout_i1        (dout_i1[0]),
    .copy0_dout_q1        (dout_q1[0]),
    .copy0_hclk           (hclk),
    .copy0_hresetn        (hresetn[0]),
    .copy0_ahb_hsel       (ahb_hsel[0]),
    .copy0_ahb_haddr      (ahb_haddr[0]),
    .copy0_ahb_htrans     (ahb_htrans[0]),
    .copy0_ahb_hwrite     (ahb_hwrite[0]),
    .copy0_ahb_hsize      (ahb_hsize[0]),
    .copy0_ahb_hwdata     (ahb_hwdata[0]),
    .copy0_ahb_hready     (ahb_hreadyout[0]),
    .copy0_ahb_hrdata     (ahb_hrdata[0]),
    .copy0_ahb_hreadyout  (ahb_hreadyout[0]),
    .copy0_ahb_hresp      (ahb_hresp[0]),
    .copy0_scan_en        (1'b0),
    .copy0_scan_in        (16'd0),
    .copy0_scan_out       (scan_out[0]),
    .copy0_tbus_s_sync    (tbus_s_sync),
    .copy0_tbus_s_time    (tbus_s_time),
    .copy1_sclk           (sclk),
    .copy1_srst_n         (srst_n[1]),
    .copy1_din_valid      (din_valid[1]),
    .copy1_din_tag        (din_tag[1]),
    .copy1_din_i0         (din_i0[1]),
    .copy1_din_q0         (din_q0[1]),
    .copy1_din_i1         (din_i1[1]),
    .copy1_din_q1         (din_q1[1]),
    .copy1_dout_valid     (dout_valid[1]),
    .copy1_dout_tag0      (dout_tag0[1]),
    .copy1_dout_tag1      (dout_tag1[1]),
    .copy1_dout_i0        (dout_i0[1]),
    .copy1_dout_q0        (dout_q0[1]),
    .copy1_dout_i1        (dout_i1[1]),
    .copy1_dout_q1        (dout_q1[1]),
    .copy1_hclk           (hclk),
    .copy1_hresetn        (hresetn[1]),
    .copy1_ahb_hsel       (ahb_hsel[1]),
    .copy1_ahb_haddr      (ahb_haddr[1]),
    .copy1_ahb_htrans     (ahb_htrans[1]),
    .copy1_ahb_hwrite     (ahb_hwrite[1]),
    .copy1_ahb_hsize      (ahb_hsize[1]),
    .copy1_ahb_hwdata     (ahb_hwdata[1]),
    .copy1_ahb_hready     (ahb_hreadyout[1]),
    .copy1_ahb_hrdata     (ahb_hrdata[1]),
    .copy1_ahb_hreadyout  (ahb_hreadyout[1]),
    .copy1_ahb_hresp      (ahb_hresp[1]),
    .copy1_scan_en        (1'b0),
    .copy1_scan_in        (16'd0),
    .copy1_scan_out       (scan_out[1]),
    .copy1_tbus_n_sync    (tbus_n_sync),
    .copy1_tbus_n_time    (tbus_n_time)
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
  string name_in_flight [2];
  string name_saturated [2];

  localparam string NAME_IDENTICAL = "copies give identical outputs";
  localparam string NAME_SAME_EVENT = "sync event on the same edge in both copies";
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
      name_in_flight[copy] = $sformatf("copy %0d access in flight at srst_n ends with ERROR or served", copy);
      name_saturated[copy] = $sformatf("copy %0d outputs saturated high and low", copy);
    end

    // Checks of every test, start-up and its resets included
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
    declare(NAME_NORTH);
    for (int copy = 0; copy < 2; copy++) begin
      declare(name_bus_in_reset[copy]);
      declare(name_zero_in_reset[copy]);
      declare(name_idle_in_hreset[copy]);
      declare(name_invariants[copy]);
    end

    // Checks of one test
    case (test_name)
      "pair": begin
        declare(NAME_STROBE_THROUGH_RESET);
        for (int copy = 0; copy < 2; copy++) begin
          declare(name_error_in_reset[copy]);
          declare(name_first_after_srst[copy]);
          declare(name_ctrl_cleared[copy]);
          declare(name_first_after_hreset[copy]);
        end
      end
      "registers": begin
        declare(NAME_STROBE_THROUGH_RESET);
        declare(name_in_flight[0]);
        declare(name_in_flight[1]);
      end
      "saturate": begin
        declare(name_saturated[0]);
        declare(name_saturated[1]);
      end
      default: begin
      end
    endcase
    declare(NAME_FINISH);
  endfunction

  // Test of this run
  string test_name = "pair";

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

  // The strobe tests add the same delay to both copies, which keeps their events aligned
  int sync_delay_added = 0;

  function automatic int sync_delay_of(int copy);
    return sync_delay_added + ((copy == 0) ? COPY0_SYNC_DELAY : COPY1_SYNC_DELAY);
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
  bit          full_scale = 0;
  int          square_period [32];
  int          square_count [2][32];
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
  bit          bus_in_reset [2] = '{0, 0};
  bit          copy0_forwarded_in_reset = 0;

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
    bit last_in_reset;
    forever begin
      @(posedge sclk);
      edge_count++;

      bus_strobe[1] = bus_strobe[0];
      bus_time[1] = bus_time[0];
      bus_strobe[0] = drive_strobe;
      bus_time[0] = drive_time;

      // Note which copies were in srst_n as the value now at tbus_n passed them
      bus_in_reset[0] = copy0_forwarded_in_reset;
      bus_in_reset[1] = !srst_n[1];
      copy0_forwarded_in_reset = !srst_n[0];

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
        end

        // The last edge in reset ignores its slot, but a strobe sampled on it makes its event, so
        // the model leaves reset one edge early and sees no slot on that edge
        last_in_reset = in_reset[copy] && exit_edge[copy] >= 0 && edge_count == exit_edge[copy] + 1;
        if (model[copy] != null && last_in_reset) begin
          model[copy].leave_reset();
        end

        if (model[copy] != null) begin
          model[copy].clock(edge_count, drive_valid[copy] && !last_in_reset, drive_tag[copy], drive_sample[copy][0],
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

  // Check the bus at copy 1's north pins. The seam is inside the pair, so a copy in srst_n is
  // judged by the value that it forwarded.
  function automatic void check_bus();
    bit north_ok;
    north_ok = tbus_n_sync === bus_strobe[1] && tbus_n_time === bus_time[1];
    count(NAME_NORTH, north_ok,
          north_ok ? "" : $sformatf("tbus_n %b %h, expected %b %h", tbus_n_sync, tbus_n_time, bus_strobe[1],
                                    bus_time[1]));
    for (int copy = 0; copy < 2; copy++) begin
      if (bus_in_reset[copy]) begin
        count(name_bus_in_reset[copy], north_ok, $sformatf("tbus_n differs after copy %0d forwarded in srst_n", copy));
        if (bus_strobe[1]) begin
          count(NAME_STROBE_THROUGH_RESET, tbus_n_sync === 1'b1,
                $sformatf("strobe lost in copy %0d", copy));
        end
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
    if (full_scale && drive_valid[copy]) begin
      square_sample(copy, tag);
      return;
    end
    for (int index = 0; index < 4; index++) begin
      drive_sample[copy][index] = int'($signed(16'(random_word(copy))));
    end
  endfunction

  // Drive a full-scale square of the channel's period, in slots, with Q the negated I
  function automatic void square_sample(int copy, int tag);
    int level;
    int period;
    period = (square_period[tag] > 0) ? square_period[tag] : 1;
    level = ((square_count[copy][tag] / period) % 2 == 0) ? 32767 : -32768;
    square_count[copy][tag]++;
    drive_sample[copy][0] = level;
    drive_sample[copy][1] = (level > 0) ? -32768 : 32767;
    drive_sample[copy][2] = level;
    drive_sample[copy][3] = (level > 0) ? -32768 : 32767;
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

  // Judge one response against the copy's model
  function automatic void judge(int copy, logic [11:0] address, bit write, logic [2:0] size,
                                logic [31:0] write_data, bit done, bit error, logic [31:0] read_data);
    bit model_error;
    logic [31:0] model_data;
    bit ok;
    model[copy].access(address, write, size, write_data, model_error, model_data);
    ok = done && error == model_error && (!error || read_data === '0)
         && (write || error || read_data === model_data);
    count(name_registers[copy], ok,
          ok ? "" : $sformatf("%s %h size %0d: done %b, %s, data %h; expected %s, data %h", write ? "write" : "read",
                              address, size, done, error ? "ERROR" : "OKAY", read_data,
                              model_error ? "ERROR" : "OKAY", model_data));
  endfunction

  // One access, checked against the copy's model
  task automatic access(int copy, logic [11:0] address, bit write, logic [31:0] write_data,
                        output logic [31:0] read_data);
    bit error;
    bit done;
    ahb_transfer(copy, address, write, write_data, error, read_data, done);
    judge(copy, address, write, 3'b010, write_data, done, error, read_data);
  endtask

  // Transfers that the pipelined master sends back to back
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
  } transfer_t;

  transfer_t transfers [$];

  function automatic void add_transfer(logic [11:0] address, bit write, logic [31:0] data = '0,
                                       logic [2:0] size = 3'b010, logic [1:0] trans = HTRANS_NONSEQ,
                                       bit select = 1);
    transfer_t item;
    item.address = address;
    item.write = write;
    item.data = data;
    item.size = size;
    item.trans = trans;
    item.select = select;
    transfers.push_back(item);
  endfunction

  // Send the list to one copy with each address phase in the data phase of the one before. An
  // IDLE, BUSY or unselected transfer must end in one cycle with OKAY.
  task automatic ahb_burst(int copy);
    int addressed;
    int in_data;
    int next;
    int waits;
    logic ready;
    bit error;
    logic [31:0] read_data;
    @(posedge hclk);
    #1.0;
    addressed = -1;
    in_data = -1;
    next = 0;
    waits = 0;
    while (next < transfers.size() || addressed >= 0 || in_data >= 0) begin
      if (next == 0 || (addressed < 0 && in_data < 0)) begin
        ready = 1'b1;
      end else begin
        #(HCLK_PERIOD - 2.0);
        ready = ahb_hreadyout[copy];
        error = ahb_hresp[copy] !== 1'b0;
        read_data = ahb_hrdata[copy];
        @(posedge hclk);
        #1.0;
      end
      if (ready !== 1'b1) begin
        waits++;
        if (waits > AHB_TIMEOUT) begin
          count(name_registers[copy], 0, $sformatf("transfer to %h never completed", transfers[in_data].address));
          break;
        end
        continue;
      end
      waits = 0;

      // Finish the data phase that this edge ended
      if (in_data >= 0) begin
        if (transfers[in_data].select && transfers[in_data].trans == HTRANS_NONSEQ) begin
          judge(copy, transfers[in_data].address, transfers[in_data].write, transfers[in_data].size,
                transfers[in_data].data, 1, error, read_data);
        end else begin
          count(name_registers[copy], !error, $sformatf("%s transfer to %h answered ERROR",
                                                         transfers[in_data].select ? "IDLE or BUSY" : "unselected",
                                                         transfers[in_data].address));
        end
      end

      // Move the address phase into the data phase and start the next one
      in_data = addressed;
      if (in_data >= 0) begin
        ahb_hwdata[copy] = transfers[in_data].write ? transfers[in_data].data : random_word(2);
      end
      if (next < transfers.size()) begin
        addressed = next;
        next++;
        ahb_hsel[copy] = transfers[addressed].select;
        ahb_htrans[copy] = transfers[addressed].trans;
        ahb_haddr[copy] = transfers[addressed].address;
        ahb_hwrite[copy] = transfers[addressed].write;
        ahb_hsize[copy] = transfers[addressed].size;
      end else begin
        addressed = -1;
        ahb_hsel[copy] = 0;
        ahb_htrans[copy] = HTRANS_IDLE;
        ahb_hsize[copy] = 3'b010;
      end
    end
    ahb_hsel[copy] = 0;
    ahb_htrans[copy] = HTRANS_IDLE;
    ahb_hsize[copy] = 3'b010;
  endtask

  function automatic string outcome(bit done, bit error);
    if (!done) begin
      return "never completed";
    end
    return error ? "ERROR" : "OKAY";
  endfunction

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
    program_copy(0, rate_mask, arm_mask);
    program_copy(1, rate_mask, arm_mask);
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
  task automatic resync(string reason, bit keep_rates = 0);
    logic [31:0] rate_mask;
    stream[1] = stream[0];
    if (!keep_rates) begin
      plan_channels(0);
    end
    plan_rate[1] = plan_rate[0];
    plan_enable[1] = plan_enable[0];
    rate_mask = channel_mask(0) | (32'h1 << PROBE);
    program_both(rate_mask, 32'hFFFF_FFFF);
    mirror = 1;
    sync_both(reason, 1);
    check_active(0, rate_mask);
    check_active(1, rate_mask);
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
    check_active(0, change_mask);
    check_active(1, change_mask);
    wait_edges(600);

    change_mask = 32'h0000_07C0;
    for (int channel = 6; channel <= 10; channel++) begin
      plan_rate[0][channel] = random_rate();
    end
    plan_rate[1] = plan_rate[0];
    program_both(change_mask, change_mask);
    sync_traffic("rate change under traffic", change_mask);
    check_active(0, change_mask);
    check_active(1, change_mask);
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
    program_copy(0, rate_mask[0], 32'hFFFF_FFFF);
    program_copy(1, rate_mask[1], 32'hFFFF_FFFF);
    sync_both("separate streams", 0);
    check_active(0, rate_mask[0]);
    check_active(1, rate_mask[1]);
    wait_edges(800);
  endtask

  // Drive srst_n of one copy after a wait, on the next falling sclk edge, beside an access in
  // flight. A process of its own does this, because Verilator fails to build a fork inside the
  // main sequence.
  event        change_sample_reset;
  int          change_copy = 0;
  logic        change_level = 1'b1;
  realtime     change_wait = 0.0;
  realtime     change_time = 0.0;

  initial begin : sample_reset_change
    forever begin
      @(change_sample_reset);
      #(change_wait);
      @(negedge sclk);
      #0.01;
      srst_n[change_copy] = change_level;
      change_time = $realtime;
    end
  end

  // srst_n of one copy alone in mid-traffic, with a strobe that only the other copy takes
  task automatic sample_reset_alone(int copy);
    int other;
    int channel;
    bit error;
    bit done;
    logic [31:0] read_data;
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
    change_copy = copy;
    change_level = 1;
    change_wait = 0.0;
    -> change_sample_reset;
    ahb_transfer(copy, ADDRESS_CTRL, 0, '0, error, read_data, done, 1);
    count(name_first_after_srst[copy], done && error && read_data === '0,
          $sformatf("read of CTRL: done %b, error %b, data %h", done, error, read_data));
    $display("pair: srst_n of copy %0d released at %0.3f ns, first access %s", copy, change_time,
             outcome(done, error));
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);

    // Reset clears CTRL in the reset copy, and the strobe counted only in the other one
    access(copy, ADDRESS_CTRL, 0, '0, read_data);
    count(name_ctrl_cleared[copy], read_data === '0, $sformatf("CTRL %h", read_data));
    check_register(copy, ADDRESS_EVENT_COUNT);
    check_register(copy, ADDRESS_ENABLE_ACTIVE);
    check_register(copy, ADDRESS_SAT_STATUS);
    check_register(copy, ADDRESS_ARM_TIME_LO);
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
             outcome(done, error), read_data);
    check_active(copy, change_mask);
    resync($sformatf("copies rearmed after hresetn of copy %0d", copy));
    wait_edges(300);
  endtask

  // Register map, error responses and back-to-back transfers, the same in both copies
  task automatic sweep_registers(int copy, logic [31:0] values [8]);
    logic [11:0] unmapped [11];
    logic [11:0] read_only [8];
    unmapped = '{12'h034, 12'h038, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    read_only = '{ADDRESS_ID, ADDRESS_CAPS, ADDRESS_ENABLE_ACTIVE, ADDRESS_EVENT_COUNT, ADDRESS_SYNC_TIME_LO,
                  ADDRESS_SYNC_TIME_HI, ADDRESS_RATE_ACTIVE, ADDRESS_RATE_ACTIVE + 12'h07C};
    transfers.delete();

    // Unmapped and unaligned addresses
    foreach (unmapped[index]) begin
      add_transfer(unmapped[index], 0);
      add_transfer(unmapped[index], 1, values[0]);
    end
    for (int offset = 1; offset < 4; offset++) begin
      add_transfer(ADDRESS_CTRL + 12'(offset), 1, 32'h0000_0003);
      add_transfer(ADDRESS_RATE_PENDING + 12'(offset), 0);
    end
    add_transfer(ADDRESS_CTRL, 0);

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        add_transfer(ADDRESS_ARM_TIME_LO, 1, values[1], 3'(size));
        add_transfer(ADDRESS_ID, 0, '0, 3'(size));
      end
    end
    add_transfer(ADDRESS_ARM_TIME_LO, 0);

    // Writes to read-only registers, and rate words below 0.5
    foreach (read_only[index]) begin
      add_transfer(read_only[index], 1, values[2]);
    end
    add_transfer(ADDRESS_ENABLE_ACTIVE, 0);
    add_transfer(ADDRESS_RATE_ACTIVE, 0);
    add_transfer(ADDRESS_RATE_PENDING + 12'h050, 1, 32'h9000_0000);
    add_transfer(ADDRESS_RATE_PENDING + 12'h050, 1, 32'h7FFF_FFFF);
    add_transfer(ADDRESS_RATE_PENDING + 12'h050, 1, 32'h0000_0000);
    add_transfer(ADDRESS_RATE_PENDING + 12'h050, 0);
    add_transfer(ADDRESS_RATE_PENDING + 12'h050, 1, 32'hFFFF_FFFF);
    add_transfer(ADDRESS_RATE_PENDING + 12'h050, 0);

    // Fields of the read-write registers
    add_transfer(ADDRESS_CTRL, 1, 32'hFFFF_FFFF);
    add_transfer(ADDRESS_CTRL, 0);
    add_transfer(ADDRESS_CTRL, 1, 32'(sync_delay_of(copy)));
    add_transfer(ADDRESS_ARM_TIME_HI, 1, 32'hFFFF_FFFF);
    add_transfer(ADDRESS_ARM_TIME_HI, 0);
    add_transfer(ADDRESS_ARM_TIME_LO, 1, values[3]);
    add_transfer(ADDRESS_ARM_TIME_LO, 0);
    add_transfer(ADDRESS_ARM_TIME_HI, 1, values[4]);
    add_transfer(ADDRESS_ARM_TIME_HI, 0);
    add_transfer(ADDRESS_ENABLE_PENDING, 1, values[5]);
    add_transfer(ADDRESS_ENABLE_PENDING, 0);
    add_transfer(ADDRESS_ENABLE_PENDING, 1, plan_enable[copy]);
    add_transfer(ADDRESS_ARM, 1, 32'h0000_0005);
    add_transfer(ADDRESS_ARM, 1, 32'h8000_0002);
    add_transfer(ADDRESS_ARM, 1, 32'h0000_0000);
    add_transfer(ADDRESS_ARM, 0);
    add_transfer(ADDRESS_DISARM, 1, 32'h0000_0001);
    add_transfer(ADDRESS_ARM, 0);
    add_transfer(ADDRESS_DISARM, 0);
    add_transfer(ADDRESS_DISARM, 1, 32'hFFFF_FFFF);
    add_transfer(ADDRESS_ARM, 0);
    add_transfer(ADDRESS_SAT_STATUS, 0);
    add_transfer(ADDRESS_SAT_STATUS, 1, 32'hFFFF_FFFF);
    add_transfer(ADDRESS_SAT_STATUS, 0, '0, 3'b001);

    // IDLE, BUSY and unselected transfers between accesses, none of which may write
    add_transfer(ADDRESS_ARM_TIME_LO, 1, values[6], 3'b010, HTRANS_IDLE);
    add_transfer(ADDRESS_ARM_TIME_LO, 1, values[6], 3'b010, HTRANS_BUSY);
    add_transfer(ADDRESS_ARM_TIME_LO, 0);
    add_transfer(ADDRESS_ARM_TIME_LO, 1, values[6], 3'b010, HTRANS_NONSEQ, 0);
    add_transfer(ADDRESS_ARM_TIME_LO, 0, '0, 3'b010, HTRANS_BUSY);
    add_transfer(ADDRESS_ARM_TIME_LO, 0);

    // Write and read of one register back to back, with an error between accesses
    add_transfer(ADDRESS_RATE_PENDING + 12'h070, 1, values[7] | 32'h8000_0000);
    add_transfer(ADDRESS_RATE_PENDING + 12'h070, 0);
    add_transfer(12'h040, 1, 32'h0000_0001);
    add_transfer(ADDRESS_ARM_TIME_LO, 1, values[7]);
    add_transfer(ADDRESS_ARM_TIME_LO, 0);
    add_transfer(ADDRESS_RATE_PENDING + 12'h070, 1, ~values[7] | 32'h8000_0000);
    add_transfer(ADDRESS_RATE_PENDING + 12'h070, 0);
    for (int channel = 16; channel < 24; channel++) begin
      add_transfer(ADDRESS_RATE_PENDING + 12'(4 * channel), 1, random_rate());
      add_transfer(ADDRESS_RATE_PENDING + 12'(4 * channel), 0);
    end
    ahb_burst(copy);
  endtask

  task automatic test_registers();
    logic [31:0] values [8];
    bit error;
    bit done;
    logic [31:0] read_data;
    longint release_edge;
    use_channels(0, 0, 20);
    traffic_on = 1;
    resync("first configuration");
    wait_edges(200);

    $display("pair: register map, error responses and back-to-back transfers in both copies");
    foreach (values[index]) begin
      values[index] = random_word(2);
    end
    sweep_registers(0, values);
    sweep_registers(1, values);

    // Read back every pending rate, since a write must reach its own channel alone
    for (int copy = 0; copy < 2; copy++) begin
      transfers.delete();
      for (int channel = 0; channel < 32; channel++) begin
        add_transfer(ADDRESS_RATE_PENDING + 12'(4 * channel), 0);
      end
      ahb_burst(copy);
    end

    // Read SYNC_TIME in halves after a strobe, the high half as held by the low read
    $display("pair: SYNC_TIME read in halves after a strobe at edge %0d", edge_count + 12);
    strobe_edges.push_back(edge_count + 12);
    wait_edges(20);
    for (int copy = 0; copy < 2; copy++) begin
      transfers.delete();
      add_transfer(ADDRESS_SYNC_TIME_HI, 0);
      add_transfer(ADDRESS_SYNC_TIME_LO, 0);
      add_transfer(ADDRESS_SYNC_TIME_HI, 0);
      add_transfer(ADDRESS_EVENT_COUNT, 0);
      ahb_burst(copy);
    end
    resync("copies rearmed after the register sweep");
    wait_edges(300);

    // Reset each copy in turn with a CTRL write in flight, after the same write completed, so
    // that CTRL must read zero after the reset whichever way the write went
    for (int copy = 0; copy < 2; copy++) begin
      $display("pair: srst_n of copy %0d asserted while a CTRL write waits for the bridge", copy);
      compare_from = -1;
      write_register(copy, ADDRESS_CTRL, 32'h0000_0100 | 32'(sync_delay_of(copy)));
      @(posedge hclk);
      #1.0;
      change_copy = copy;
      change_level = 0;
      change_wait = HCLK_PERIOD + 1.0;
      -> change_sample_reset;
      ahb_transfer(copy, ADDRESS_CTRL, 1, 32'h0000_0100 | 32'(sync_delay_of(copy)), error, read_data, done, 1);
      count(name_in_flight[copy], done && (!error || read_data === '0),
            $sformatf("write of CTRL: done %b, error %b, data %h", done, error, read_data));
      $display("pair: access in flight at srst_n, response %s", outcome(done, error));
      repeat (SRST_HCLK_CYCLES) @(posedge hclk);

      // Release srst_n so that edge release_edge is the first to sample it high, with strobes
      // that the copy samples on the edge before it, on it and on the edge after it. Only the
      // last one makes an event in that copy.
      release_edge = edge_count + 12;
      for (int offset = -1; offset <= 1; offset++) begin
        strobe_edges.push_back(release_edge + offset - copy);
      end
      wait_until_edge(release_edge - 1);
      #0.01;
      srst_n[copy] = 1;
      $display("pair: srst_n of copy %0d released before edge %0d, strobes sampled there on edges %0d to %0d", copy,
               release_edge, release_edge - 1, release_edge + 1);
      repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
      check_register(copy, ADDRESS_CTRL);
      check_register(copy, ADDRESS_EVENT_COUNT);
      check_register(1 - copy, ADDRESS_EVENT_COUNT);
      check_register(copy, ADDRESS_ARM_TIME_LO);
      resync($sformatf("copies resynchronized after srst_n of copy %0d", copy));
      wait_edges(300);
    end
  endtask

  // Two strobes at each spacing and SYNC_DELAY, with ARM_TIME off or at the second strobe
  task automatic strobe_pair(int delay, int spacing, bit timed, logic [31:0] armed, logic [31:0] disarmed);
    longint first_edge;
    longint second_edge;
    logic [47:0] arm_time;
    sync_delay_added = delay;
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, ADDRESS_CTRL, (32'(timed) << 8) | 32'(sync_delay_of(copy)));
    end
    for (int channel = 0; channel < 32; channel++) begin
      if (armed[channel]) begin
        plan_rate[0][channel] = random_rate();
        for (int copy = 0; copy < 2; copy++) begin
          write_register(copy, ADDRESS_RATE_PENDING + 12'(4 * channel), plan_rate[0][channel]);
        end
      end
    end
    plan_rate[1] = plan_rate[0];
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, ADDRESS_ARM, armed);
      if (disarmed != 0) begin
        write_register(copy, ADDRESS_DISARM, disarmed);
      end
    end

    // Place the strobes after the ARM_TIME writes of both copies
    first_edge = edge_count + 260;
    second_edge = first_edge + spacing;
    arm_time = time_start + 48'(second_edge);
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, ADDRESS_ARM_TIME_LO, arm_time[31:0]);
      write_register(copy, ADDRESS_ARM_TIME_HI, 32'(arm_time[47:32]));
    end
    if (edge_count + 2 >= first_edge) begin
      count(NAME_SAME_EVENT, 0, $sformatf("strobes at edge %0d planned too close to the ARM_TIME writes", first_edge));
    end
    $display("pair: strobes at edges %0d and %0d, SYNC_DELAY %0d and %0d, ARM_TIME_EN %0d at the second strobe",
             first_edge, second_edge, sync_delay_of(0), sync_delay_of(1), timed);
    strobe_edges.push_back(first_edge);
    strobe_edges.push_back(second_edge);
    wait_until_edge(second_edge + sync_delay_of(0) + 20);
    for (int copy = 0; copy < 2; copy++) begin
      check_register(copy, ADDRESS_ARM);
      check_active(copy, armed);
    end
  endtask

  // ARM_TIME a distance from one strobe's count
  task automatic strobe_at_distance(logic [47:0] distance);
    longint strobe_edge;
    logic [47:0] arm_time;
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, ADDRESS_CTRL, 32'h0000_0100 | 32'(sync_delay_of(copy)));
      write_register(copy, ADDRESS_ARM, 32'h0000_0003);
    end
    strobe_edge = edge_count + 200;
    arm_time = time_start + 48'(strobe_edge) + distance;
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, ADDRESS_ARM_TIME_LO, arm_time[31:0]);
      write_register(copy, ADDRESS_ARM_TIME_HI, 32'(arm_time[47:32]));
    end
    $display("pair: strobe at edge %0d, ARM_TIME %h counts after it", strobe_edge, distance);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 20);
    for (int copy = 0; copy < 2; copy++) begin
      check_register(copy, ADDRESS_ARM);
      check_active(copy, 32'h0000_0003);
    end
  endtask

  task automatic test_strobes();
    int delays [3];
    int spacings [2];
    logic [47:0] distances [5];
    string switched [2];
    delays = '{0, 5, 14};
    spacings = '{1, 6};
    distances = '{48'd1, 48'd0, 48'hFFFF_FFFF_FFFF, 48'h8000_0000_0000, 48'h7FFF_FFFF_FFFF};
    use_channels(0, 0, 15);
    traffic_on = 1;
    resync("first configuration");
    foreach (delays[delay_index]) begin
      foreach (spacings[spacing_index]) begin
        for (int timed = 0; timed < 2; timed++) begin
          strobe_pair(delays[delay_index], spacings[spacing_index], timed[0], 32'h0000_C007,
                      (timed == 1) ? 32'h0000_0004 : 32'h0000_0000);
        end
      end
    end
    sync_delay_added = 0;
    foreach (distances[index]) begin
      strobe_at_distance(distances[index]);
    end
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, ADDRESS_CTRL, 32'(sync_delay_of(copy)));
    end

    // Disable two channels on an event with their slots on every edge around it, then enable them
    switched = '{"disabled", "enabled"};
    for (int enabled = 0; enabled < 2; enabled++) begin
      plan_enable[0][14] = enabled[0];
      plan_enable[0][15] = enabled[0];
      plan_enable[1] = plan_enable[0];
      for (int copy = 0; copy < 2; copy++) begin
        write_register(copy, ADDRESS_ENABLE_PENDING, plan_enable[copy]);
        write_register(copy, ADDRESS_ARM, 32'h0000_C000);
      end
      sync_traffic($sformatf("channels 14 and 15 %s under traffic", switched[enabled]), 32'h0000_C000);
      for (int copy = 0; copy < 2; copy++) begin
        check_active(copy, 32'h0000_C000);
      end
    end
    resync("copies rearmed after the strobes");
    wait_edges(300);
  endtask

  // Full-scale squares at rates that clip, then SAT_STATUS read and cleared in parts
  task automatic test_saturate();
    logic [31:0] rates [8];
    int periods [8];
    logic [31:0] status [2];
    rates = '{32'h8000_0000, 32'h8000_0000, 32'hC000_0000, 32'hFD70_A3D7, 32'hFFFF_FFFF, 32'h8000_0000,
              32'hA000_0000, 32'hE000_0000};
    periods = '{1, 2, 3, 16, 32, 64, 24, 100};
    use_channels(0, 0, 7);
    plan_channels(0);
    foreach (rates[channel]) begin
      plan_rate[0][channel] = rates[channel];
      square_period[channel] = periods[channel];
    end
    full_scale = 1;
    traffic_on = 1;
    resync("full-scale squares", 1);
    wait_edges(3000);

    traffic_on = 0;
    wait_edges(LATENCY + LATE_SLACK + 4);
    for (int copy = 0; copy < 2; copy++) begin
      count(name_saturated[copy], model[copy].saturated_high > 0 && model[copy].saturated_low > 0,
            $sformatf("%0d outputs saturated high, %0d low", model[copy].saturated_high, model[copy].saturated_low));
      $display("pair: copy %0d, %0d outputs saturated high and %0d low, SAT_STATUS %h", copy,
               model[copy].saturated_high, model[copy].saturated_low, model[copy].sat_status);
      status[copy] = model[copy].sat_status;
      check_register(copy, ADDRESS_SAT_STATUS);
      write_register(copy, ADDRESS_SAT_STATUS, status[copy] & 32'h5555_5555);
      check_register(copy, ADDRESS_SAT_STATUS);
      write_register(copy, ADDRESS_SAT_STATUS, 32'hFFFF_FFFF);
      check_register(copy, ADDRESS_SAT_STATUS);
    end

    // Saturate again after the clear
    traffic_on = 1;
    wait_edges(1500);
    traffic_on = 0;
    wait_edges(LATENCY + LATE_SLACK + 4);
    for (int copy = 0; copy < 2; copy++) begin
      check_register(copy, ADDRESS_SAT_STATUS);
    end
    full_scale = 0;
    traffic_on = 1;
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
    $display("result: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("pair: %0d checks failed", failed);
    end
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
    void'($value$plusargs("test=%s", test_name));
    hclk_offset = 0.001 * random_below(2, 4000);
    time_start = {16'(random_word(2)), random_word(2)};
    declare_checks();
    $display("pair: test %s, seed %0d, hclk offset %0.3f ns, SYNC_DELAY %0d in copy 0 and %0d in copy 1", test_name,
             seed, hclk_offset, COPY0_SYNC_DELAY, COPY1_SYNC_DELAY);

    start_up();
    case (test_name)
      "pair": begin
        run_mirror();
        run_separate();
        sample_reset_alone(0);
        fabric_reset_alone(0);
        sample_reset_alone(1);
        fabric_reset_alone(1);
      end
      "registers": test_registers();
      "strobes": test_strobes();
      "saturate": test_saturate();
      default: begin
        $display("pair: FAIL unknown test %s", test_name);
        count(NAME_FINISH, 0, $sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
