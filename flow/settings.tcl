# Layout settings

# Kit
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set macro_master fakeregfile_32x46
set dont_use_cells $env(DONT_USE_CELLS)
set repeater_cells {^(BUF|INV|HB|CKINV)}
set scan_masters {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# Floorplan: the outline fixed at RTL freeze, 2.2:1 with the long edges north and south. The core
# keeps a margin of four rows on every side and holds 347 rows of 3865 sites.
set fixed_die_width 210.870
set fixed_die_height 95.850
set target_utilization 0.53
set core_margin 1.08
set placement_growth 0.06
set tap_distance 25.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set sram_south_orientation R0
set sram_north_orientation MX
set bank_cluster_area 190.0
set west_band_width 45.0
set fabric_region_width 10.0
set fabric_slave_pattern {u_ahb_slave.*}

# Pins
set pin_pitch_tracks 3
set clock_pin_clearance 1.0

# Power grid
set rail_width 0.018
set strap_pitch_m5 5.4
set strap_width_m5 0.12
set strap_pitch_m6 5.4
set strap_width_m6 0.288
set mesh_pitch 10.8
set mesh_width 1.6
set sram_strap_width_m5 0.216
set sram_strap_pitch 0.76
set sram_strap_width_m6 0.288
set sram_strap_pitch_m6 2.16
set sram_strap_width_m7 0.544
set sram_strap_pitch_m7 1.52
set mesh_cut_pitch 0.114
set joint_width 0.544
set joint_cut_pitch 0.078

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set stitch_overflow 0.3
set physical_cells {TAPCELL* FILLER* DECAP*}

# Scan
set sample_chain_count 15
set synchronizer_first_stage {*first_stage*}
set reset_sources {u_srst_sync.sync_out* hresetn}
