# DESIGN
set design bct
set tile_master bct_tile
set fit_master bct_fit
set tile_names {u_tile0 u_tile1 u_tile2}       ;# west to east along the south edge
set north_tile u_tile3
set fit_name u_fit

# FLOORPLAN
set site asap7sc7p5t
set channel 9.9                                ;# at most 10 between partitions, less what track snapping moves
set macro_halo 1.0
set aspect_ratio 0.5                           ;# height over width of the outline's bounding box
set result_reach 120.0                         ;# of the result region along the west edge
set register_port_reach 40.0                   ;# of its region along the south edge and up the channel
set pipe_reach 110.0                           ;# of a tile's channel registers from its west corner

# OWN LOGIC
# Registers and clock gates by instance name. The core's own control sits at the notch's inner
# corner, the clk_reg side of the register port at the south edge and the result buffer at the west.
set control_prefixes {u_ingress. u_sequencer. u_shift. u_reg_block. u_ctr_pipe. u_permit_pipe.
  u_ready_pipe. u_idle_pipe. u_core_reset_sync. logic_rst_q partition_rst_q tile_rst_q fit_rst_q}
set register_port_prefixes {u_reg_port. u_reg_reset_sync.}
set result_prefixes {u_result.}

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set top_signal_layer M7

# PINS
# The event pins take the notch's two inner edges, the result bus the west edge and everything else
# the south edge. Each port takes the side of the first pattern that matches it.
set pin_sides {ev_* notch res_* left * bottom}
set notch_pin_pitch 0.96
set notch_pin_start 2.0                        ;# from the notch's inner corner
set result_pin_pitch 0.48                      ;# centred on the central channel

# The core's clock, reset and scan enable, with the top's own chains, stand at the mouth of the
# channel between u_tile0 and u_tile1 (x = 163.8 to 173.7 um), which leads north to the central
# channel and the core's control at the notch. The register port follows east of it, under its
# clk_reg logic. Each partition's chains stand in line with that partition's own scan pins, so that
# their wires run straight north. Those of u_tile3 meet those of u_tile0 and take the next free tracks.
set pin_plan {
  {bottom M5 low       166.37 0.48  {clk_core rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                     scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
  {bottom M5 low       178.08 0.384 {clk_reg rst_reg_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}}
  {bottom M5 partition 0.0    0.0   {scan_in scan_out}}
}

# POWER
set power_pin_layer M9

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
# The top's own chains only. Its other scan ports pass straight through to the partitions.
set scan_enable scan_en
set scan_chains 4                              ;# OWN_SCAN_CHAINS
set scan_domains {clk_core 3 clk_reg 1}
set scan_max_flops 2000
set scan_not_last {*stage1*}                   ;# first stages of synchronizers

# PLACEMENT
set place_density 0.60
set place_setup_repair 1                       ;# the buses between the own regions are long

# SPARES
# One cluster in each cell of a grid over the die that holds own logic, and two in a cell that holds
# the register block, the shift, the sequencer, the result's update path or the register port. The
# channels between partitions carry the buses and get none, and the central channel runs on across
# the die, past the notch, where the east tiles' buses and half the event pins run. A fix at the top
# is mostly decode and select logic in the register block, which remaps onto NAND2 more than onto
# anything else, so a cluster has three.
set spare_mix {TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_cluster_rows 2
set spare_halo $macro_halo
set spare_grid {12 6}                          ;# columns and rows
set spare_min_cells 100                        ;# placed cells that a grid cell needs for a cluster
set spare_control {u_reg_block.* u_shift.* u_sequencer.* u_result.r3_update* u_result.r?_loop*
  u_result.r?_valid* u_reg_port.*}
set spare_control_flops 30                     ;# control registers that give a grid cell two clusters
set spare_channel_gap 10.5                     ;# widest gap between partitions that is a channel
set spare_channel_across {horizontal}
set spare_clock clk_core

# The own regions lie far apart, and outside the channels the only room between them is along u_tile3's
# west and north edges, which join the result region to the control region, and above the fit, where
# the register block's read data registers stand on their way to the register port. Those strips
# get clusters at a pitch whatever logic they hold.
set spare_strips {{u_tile3 west} {u_tile3 north} {u_fit north}}
set spare_strip_pitch 40.0                     ;# between clusters along a strip
