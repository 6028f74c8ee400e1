source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage place/3_1_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
save_stage place/3_2_global
report_stage 3_2_global
