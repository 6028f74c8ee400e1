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
# The zone sums come up from the channel that all tile pin edges face, the centre goes west toward
# the result registers, and the frame configuration comes from the top's own logic to the east.
# Each port takes the side of the first pattern that matches it.
set pin_sides {zs* bottom clk_core bottom scan_* bottom ctr_* left cfg_* right ctl_* right rst_n right}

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
