# DESIGN
set design bct_fit

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.68
set aspect_ratio 1.0                           ;# height over width

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_vertical M5
set pin_layer_horizontal M4
set top_signal_layer M5

# PINS
# The zone sums face the central channel on the south edge. u_tile0 and u_tile3 send theirs from the
# west and u_tile1 and u_tile2 from the east, so the four groups stand in that order and no bus
# crosses another. The clock and scan pins sit at the west corner, above the channel between
# u_tile0 and u_tile1 that brings them from the south edge. The centre leaves west along the channel
# toward the result registers, from the south corner. The configuration comes from the top's own
# logic to the east, centred on that edge.
set pin_sides {zs* bottom clk_core bottom scan_* bottom ctr_* left cfg_* right ctl_* right rst_n right}
set pin_plan {
  {bottom M5 low    0.96 0.384 {clk_core scan_en scan_in scan_out}}
  {bottom M5 low    3.84 0.384 {zs0_valid zs0_first zs0_last zs0_sum zs3_valid zs3_first zs3_last zs3_sum
                               zs1_valid zs1_first zs1_last zs1_sum zs2_valid zs2_first zs2_last zs2_sum}}
  {left   M4 low    0.96 0.384 {ctr_valid ctr_edge ctr_dx ctr_dy ctr_score}}
  {right  M4 middle 0.0  0.384 {rst_n ctl_idle cfg_step cfg_weight}}
}

# POWER
set power_pin_layer M5
set m5_strap_pitch 5.4

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_enable scan_en
set scan_max_flops 2000
set scan_not_last {*stage1*}                   ;# first stages of synchronizers

# PLACEMENT
set place_density 0.76

# SPARES
# One cluster in each cell of a grid over the core, and two in a cell that holds the input FIFOs'
# pointers, the score's counters, the centre's state or the frame configuration.
set spare_mix {TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_cluster_rows 2
set spare_halo 0.0
set spare_grid {2 2}                           ;# columns and rows
set spare_min_cells 100                        ;# placed cells that a grid cell needs for a cluster
set spare_control {g_fifo*pointer* arriv* ctl_idle* u_score.*row* u_score.*column* u_score.next_zone*
  u_center.phase* u_center.busy* u_center.axis* weight* step*}
set spare_control_flops 40                     ;# control registers that give a grid cell two clusters
set spare_channel_gap 0.0
set spare_channel_across {}
set spare_clock clk_core
