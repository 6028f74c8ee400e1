source flow/lib/design.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/repair.tcl
source $::env(LEVEL_FLOW)/setup.tcl

set ::clock_tree_built 1
open_corner_stage cts/4_2_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM PINS
# The pins sit on M4 at the macro's edge, and an M5 track crosses some of the pin columns.
if {[info exists sram_master]} {
  keep_vias_off_pins $sram_master M5 0.1 0.03
}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(LEVEL_DIR)/reports/5_1_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_repair
report_corners 5_1_before_repair

# REPAIR ON THE ROUTES
# The routes of the nets that repair changes are made again at the end of the session.
set hold_margin 10
global_route -start_incremental
repair_design_with_case_ports
repair_enable_tree $scan_enable 15
repair_timing -setup -hold -hold_margin $hold_margin

# Registers right behind input ports are left missing hold, because the buffers would take their
# setup slack. Hold is given that slack here, and setup repair then wins it back elsewhere.
repair_timing -hold -hold_margin 5 -allow_setup_violations
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
save_stage route/5_1_global
report_stage 5_1_global
report_corners 5_1_global
