# DESIGN
set design bct_tile
set sram_master fakeregfile_128x64
# The bank (0 to 3) and the buffer (a or b) of each SRAM are read from its instance name.
set sram_name_pattern {bank\D*([0-3])\D*?[._]([ab])\M}

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.62
# The outline was fixed at RTL freeze by the first synthesis at the target utilization. Later RTL
# changes keep it, so the rows are given and the utilization is what the netlist reaches in them.
set core_rows 405
set accumulate_channel 18.0                    ;# between A_k and B_k, pins facing
set plain_channel 5.0                          ;# between pairs, backs facing
set macro_halo 1.0
set accumulate_density 55                      ;# percent, kept under 60 for the ECO

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set top_signal_layer M6

# PINS
# Every signal pin is on the edge that faces the top's central channel. West to east, the groups
# follow the top's channel registers that meet them. The event and control pipes stand at the tile's
# west corner, so the events come first and the swap and configuration next. The clock, reset and
# scan pins take the middle, where the tile's own clock tree starts. The zone sums end at the east
# corner, toward the fit's inputs at the notch.
set pin_edge top
set pin_plan {
  {top M5 low    0.96  0.192 {ev_valid ev_ready ev_mark ev_row ev_col ev_mult}}
  {top M5 low    13.44 0.384 {ctl_swap ctl_ready cfg_tile_id cfg_step cfg_ref_x cfg_ref_y cfg_threshold}}
  {top M5 middle 0.0   0.48  {scan_in rst_n clk_core scan_en scan_out}}
  {top M5 high   0.96  0.96  {zs_valid zs_first zs_last zs_sum}}
}

# POWER
set power_pin_layer M6
set m5_straps_per_period 8                     ;# per SRAM pair and plain channel
set m6_strap_pitch 10.8
set sram_strap_pitch 1.2                       ;# M5 pairs over each SRAM
set sram_strap_margin 0.4                      ;# from the macro edges

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_enable scan_en
set scan_max_flops 2000
set scan_not_last {*stage1*}                   ;# first stages of synchronizers

# PLACEMENT
set place_density 0.70

# CLOCK TREE
set sram_clock_pins {rclk wclk}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_cluster 24

# SPARES
# One cluster in each cell of a grid over the free rows above the SRAM band, and two in a cell that
# holds the queues, the beat FIFO and split, the port and configuration registers or the shadow.
set spare_mix {TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_cluster_rows 2
set spare_halo $macro_halo
set spare_grid {7 4}                           ;# columns and rows
set spare_min_cells 100                        ;# placed cells that a grid cell needs for a cluster
set spare_control {g_bank*.u_queue.* u_fifo.* u_split.* *_port* thresholds* step* reference_* u_shadow.*}
set spare_control_flops 100                    ;# control registers that give a grid cell two clusters
set spare_channel_gap 0.0                      ;# the accumulate channels are blockages already
set spare_channel_across {}
set spare_clock clk_core
