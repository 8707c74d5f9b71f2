// Galop-RSMP resampler top level

module rsmp #(
  parameter int TAPS = 9
) (
  input  logic        sclk,
  input  logic        srst_n,
  input  logic        din_valid,
  input  logic [4:0]  din_tag,
  input  logic [15:0] din_i0,
  input  logic [15:0] din_q0,
  input  logic [15:0] din_i1,
  input  logic [15:0] din_q1,
  output logic [1:0]  dout_valid,
  output logic [4:0]  dout_tag0,
  output logic [4:0]  dout_tag1,
  output logic [15:0] dout_i0,
  output logic [15:0] dout_q0,
  output logic [15:0] dout_i1,
  output logic [15:0] dout_q1,
  input  logic        hclk,
  input  logic        hresetn,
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
  input  logic        tbus_s_sync,
  input  logic [47:0] tbus_s_time,
  output logic        tbus_n_sync,
  output logic [47:0] tbus_n_time,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Sample domain reset
  logic rst;

  rsmp_sync u_srst_sync (
    .clk      (sclk),
    .async_in (~srst_n),
    .sync_out (rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Input registers
  logic             in_valid;
  logic [4:0]       in_tag;
  logic [3:0][15:0] in_samples;

  rsmp_input u_input (
    .clk        (sclk),
    .rst        (rst),
    .din_valid  (din_valid),
    .din_tag    (din_tag),
    .din_i0     (din_i0),
    .din_q0     (din_q0),
    .din_i1     (din_i1),
    .din_q1     (din_q1),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_samples (in_samples)
  );

  // Configuration strobes and channel status
  logic              cfg_rate_write;
  logic [4:0]        cfg_rate_channel;
  logic [31:0]       cfg_rate_value;
  logic              cfg_enable_write;
  logic [31:0]       cfg_enable_value;
  logic              cfg_arm_write;
  logic [31:0]       cfg_arm_set;
  logic              cfg_disarm_write;
  logic [31:0]       cfg_disarm_clear;
  logic [31:0][31:0] rate_pending;
  logic [31:0][31:0] rate_active;
  logic [31:0]       enable_pending;
  logic [31:0]       enable_active;
  logic [31:0]       armed;
  logic              sync_event;
  logic              sync_qualified;

  // Slot table
  logic             st_valid;
  logic [4:0]       st_tag;
  logic [3:0][15:0] st_samples;
  logic [1:0][17:0] st_mu;
  logic [3:0]       st_pointer;
  logic             st_carry0;
  logic             st_carry1;
  logic             st_restart;
  logic [17:0]      st_rate;

  rsmp_slot_table #(
    .TAPS (TAPS)
  ) u_slot_table (
    .clk              (sclk),
    .rst              (rst),
    .test_enable      (scan_en),
    .in_valid         (in_valid),
    .in_tag           (in_tag),
    .in_samples       (in_samples),
    .cfg_rate_write   (cfg_rate_write),
    .cfg_rate_channel (cfg_rate_channel),
    .cfg_rate_value   (cfg_rate_value),
    .cfg_enable_write (cfg_enable_write),
    .cfg_enable_value (cfg_enable_value),
    .cfg_arm_write    (cfg_arm_write),
    .cfg_arm_set      (cfg_arm_set),
    .cfg_disarm_write (cfg_disarm_write),
    .cfg_disarm_clear (cfg_disarm_clear),
    .sync_event       (sync_event),
    .sync_qualified   (sync_qualified),
    .rate_pending     (rate_pending),
    .rate_active      (rate_active),
    .enable_pending   (enable_pending),
    .enable_active    (enable_active),
    .armed            (armed),
    .st_valid         (st_valid),
    .st_tag           (st_tag),
    .st_samples       (st_samples),
    .st_mu            (st_mu),
    .st_pointer       (st_pointer),
    .st_carry0        (st_carry0),
    .st_carry1        (st_carry1),
    .st_restart       (st_restart),
    .st_rate          (st_rate)
  );

  // Offset powers
  logic                  op_valid;
  logic [4:0]            op_tag;
  logic [3:0][15:0]      op_samples;
  logic [1:0][1:0][17:0] op_mu;
  logic [1:0][1:0][17:0] op_mu2;
  logic [3:0]            op_pointer;
  logic                  op_carry0;
  logic                  op_carry1;
  logic                  op_restart;
  logic [17:0]           op_rate;

  rsmp_offset_powers u_offset_powers (
    .clk         (sclk),
    .rst         (rst),
    .test_enable (scan_en),
    .st_valid    (st_valid),
    .st_tag      (st_tag),
    .st_samples  (st_samples),
    .st_mu       (st_mu),
    .st_pointer  (st_pointer),
    .st_carry0   (st_carry0),
    .st_carry1   (st_carry1),
    .st_restart  (st_restart),
    .st_rate     (st_rate),
    .op_valid    (op_valid),
    .op_tag      (op_tag),
    .op_samples  (op_samples),
    .op_mu       (op_mu),
    .op_mu2      (op_mu2),
    .op_pointer  (op_pointer),
    .op_carry0   (op_carry0),
    .op_carry1   (op_carry1),
    .op_restart  (op_restart),
    .op_rate     (op_rate)
  );

  // Time-varying multipliers
  logic                       tm_valid;
  logic [4:0]                 tm_tag;
  logic [1:0][1:0][2:0][17:0] tm_v;
  logic [3:0]                 tm_pointer;
  logic                       tm_carry0;
  logic                       tm_carry1;
  logic                       tm_restart;
  logic [17:0]                tm_rate;

  rsmp_tv_mult u_tv_mult (
    .clk         (sclk),
    .rst         (rst),
    .test_enable (scan_en),
    .op_valid    (op_valid),
    .op_tag      (op_tag),
    .op_samples  (op_samples),
    .op_mu       (op_mu),
    .op_mu2      (op_mu2),
    .op_pointer  (op_pointer),
    .op_carry0   (op_carry0),
    .op_carry1   (op_carry1),
    .op_restart  (op_restart),
    .op_rate     (op_rate),
    .tm_valid    (tm_valid),
    .tm_tag      (tm_tag),
    .tm_v        (tm_v),
    .tm_pointer  (tm_pointer),
    .tm_carry0   (tm_carry0),
    .tm_carry1   (tm_carry1),
    .tm_restart  (tm_restart),
    .tm_rate     (tm_rate)
  );

  // Constant subfilters
  logic                                  sf_valid;
  logic [4:0]                            sf_tag;
  logic [1:0][1:0][(TAPS+1)/2-1:0][34:0] sf_even_sum;
  logic [1:0][1:0][(TAPS+1)/2-1:0][34:1] sf_even_carry;
  logic [1:0][1:0][TAPS/2-1:0][34:0]     sf_odd_sum;
  logic [1:0][1:0][TAPS/2-1:0][34:1]     sf_odd_carry;
  logic [3:0]                            sf_pointer;
  logic                                  sf_carry0;
  logic                                  sf_carry1;
  logic                                  sf_restart;
  logic [17:0]                           sf_rate;

  rsmp_subfilter #(
    .TAPS (TAPS)
  ) u_subfilter (
    .clk           (sclk),
    .rst           (rst),
    .test_enable   (scan_en),
    .tm_valid      (tm_valid),
    .tm_tag        (tm_tag),
    .tm_v          (tm_v),
    .tm_pointer    (tm_pointer),
    .tm_carry0     (tm_carry0),
    .tm_carry1     (tm_carry1),
    .tm_restart    (tm_restart),
    .tm_rate       (tm_rate),
    .sf_valid      (sf_valid),
    .sf_tag        (sf_tag),
    .sf_even_sum   (sf_even_sum),
    .sf_even_carry (sf_even_carry),
    .sf_odd_sum    (sf_odd_sum),
    .sf_odd_carry  (sf_odd_carry),
    .sf_pointer    (sf_pointer),
    .sf_carry0     (sf_carry0),
    .sf_carry1     (sf_carry1),
    .sf_restart    (sf_restart),
    .sf_rate       (sf_rate)
  );

  // Cross-branch sum
  logic                            bs_valid;
  logic [4:0]                      bs_tag;
  logic [3:0]                      bs_pointer;
  logic                            bs_carry0;
  logic                            bs_carry1;
  logic                            bs_restart;
  logic [17:0]                     bs_rate;
  logic [1:0][TAPS-1:0][1:0][22:0] bs_taps;

  rsmp_branch_sum #(
    .TAPS (TAPS)
  ) u_branch_sum (
    .clk           (sclk),
    .rst           (rst),
    .test_enable   (scan_en),
    .sf_valid      (sf_valid),
    .sf_tag        (sf_tag),
    .sf_even_sum   (sf_even_sum),
    .sf_even_carry (sf_even_carry),
    .sf_odd_sum    (sf_odd_sum),
    .sf_odd_carry  (sf_odd_carry),
    .sf_pointer    (sf_pointer),
    .sf_carry0     (sf_carry0),
    .sf_carry1     (sf_carry1),
    .sf_restart    (sf_restart),
    .sf_rate       (sf_rate),
    .bs_valid      (bs_valid),
    .bs_tag        (bs_tag),
    .bs_pointer    (bs_pointer),
    .bs_carry0     (bs_carry0),
    .bs_carry1     (bs_carry1),
    .bs_restart    (bs_restart),
    .bs_rate       (bs_rate),
    .bs_taps       (bs_taps)
  );

  // Scatter
  logic [TAPS-1:0]       sc_valid;
  logic [TAPS-1:0][4:0]  sc_tag;
  logic [TAPS-1:0]       sc_restart;
  logic [TAPS-1:0]       sc_close;
  logic [TAPS-1:0][45:0] sc_add;
  logic [TAPS-1:0][45:0] sc_new;
  logic                  sc_slot_valid;
  logic [4:0]            sc_slot_tag;
  logic [1:0]            sc_slot_count;
  logic [3:0]            sc_slot_pointer;
  logic [17:0]           sc_slot_rate;

  rsmp_scatter #(
    .TAPS (TAPS)
  ) u_scatter (
    .clk             (sclk),
    .rst             (rst),
    .test_enable     (scan_en),
    .bs_valid        (bs_valid),
    .bs_tag          (bs_tag),
    .bs_pointer      (bs_pointer),
    .bs_carry0       (bs_carry0),
    .bs_carry1       (bs_carry1),
    .bs_restart      (bs_restart),
    .bs_rate         (bs_rate),
    .bs_taps         (bs_taps),
    .sc_valid        (sc_valid),
    .sc_tag          (sc_tag),
    .sc_restart      (sc_restart),
    .sc_close        (sc_close),
    .sc_add          (sc_add),
    .sc_new          (sc_new),
    .sc_slot_valid   (sc_slot_valid),
    .sc_slot_tag     (sc_slot_tag),
    .sc_slot_count   (sc_slot_count),
    .sc_slot_pointer (sc_slot_pointer),
    .sc_slot_rate    (sc_slot_rate)
  );

  // Banks, one for each tap
  logic [TAPS-1:0][45:0] bank_closed;

  for (genvar bank = 0; bank < TAPS; bank++) begin : gen_bank
    rsmp_bank u_bank (
      .clk         (sclk),
      .rst         (rst),
      .test_enable (scan_en),
      .valid       (sc_valid[bank]),
      .tag         (sc_tag[bank]),
      .restart     (sc_restart[bank]),
      .close       (sc_close[bank]),
      .add_value   (sc_add[bank]),
      .new_value   (sc_new[bank]),
      .closed_sum  (bank_closed[bank])
    );
  end

  // Output lanes
  rsmp_output #(
    .TAPS (TAPS)
  ) u_output (
    .clk          (sclk),
    .rst          (rst),
    .test_enable  (scan_en),
    .slot_valid   (sc_slot_valid),
    .slot_tag     (sc_slot_tag),
    .slot_count   (sc_slot_count),
    .slot_pointer (sc_slot_pointer),
    .slot_rate    (sc_slot_rate),
    .bank_closed  (bank_closed),
    .dout_valid   (dout_valid),
    .dout_tag0    (dout_tag0),
    .dout_tag1    (dout_tag1),
    .dout_i0      (dout_i0),
    .dout_q0      (dout_q0),
    .dout_i1      (dout_i1),
    .dout_q1      (dout_q1)
  );

  // Timing bus
  logic [3:0]  sync_delay;
  logic        arm_time_enable;
  logic [47:0] arm_time;
  logic [47:0] sync_time;
  logic [15:0] event_count;

  rsmp_timing_bus u_timing_bus (
    .clk             (sclk),
    .rst             (rst),
    .test_enable     (scan_en),
    .tbus_s_sync     (tbus_s_sync),
    .tbus_s_time     (tbus_s_time),
    .tbus_n_sync     (tbus_n_sync),
    .tbus_n_time     (tbus_n_time),
    .sync_delay      (sync_delay),
    .arm_time_enable (arm_time_enable),
    .arm_time        (arm_time),
    .sync_event      (sync_event),
    .sync_qualified  (sync_qualified),
    .sync_time       (sync_time),
    .event_count     (event_count)
  );

  // Registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  rsmp_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk               (sclk),
    .rst               (rst),
    .test_enable       (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .cfg_rate_write    (cfg_rate_write),
    .cfg_rate_channel  (cfg_rate_channel),
    .cfg_rate_value    (cfg_rate_value),
    .cfg_enable_write  (cfg_enable_write),
    .cfg_enable_value  (cfg_enable_value),
    .cfg_arm_write     (cfg_arm_write),
    .cfg_arm_set       (cfg_arm_set),
    .cfg_disarm_write  (cfg_disarm_write),
    .cfg_disarm_clear  (cfg_disarm_clear),
    .rate_pending      (rate_pending),
    .rate_active       (rate_active),
    .enable_pending    (enable_pending),
    .enable_active     (enable_active),
    .armed             (armed),
    .sync_delay        (sync_delay),
    .arm_time_enable   (arm_time_enable),
    .arm_time          (arm_time),
    .sync_time         (sync_time),
    .event_count       (event_count)
  );

  // Configuration bridge
  logic        bridge_request;
  logic [7:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        fabric_reset;

  rsmp_bridge_sample u_bridge_sample (
    .clk                (sclk),
    .rst                (rst),
    .test_enable        (scan_en),
    .fabric_reset       (fabric_reset),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data)
  );

  rsmp_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_enable        (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .sample_reset       (rst),
    .fabric_reset       (fabric_reset),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

endmodule
