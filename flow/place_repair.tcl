source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage place/3_2_global
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design

# A level whose registers stand in regions far apart repairs setup here already, because its long
# wires between them have no buffers yet.
if {[info exists place_setup_repair] && $place_setup_repair} {
  repair_timing -setup
}

save_stage place/3_3_repair
report_stage 3_3_repair
