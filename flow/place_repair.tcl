source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage place/3_2_global
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design

save_stage place/3_3_repair
report_stage 3_3_repair
