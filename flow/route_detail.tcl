source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LAYOUT_HOOKS)
source $::env(LEVEL_FLOW)/setup.tcl

set ::clock_tree_built 1
open_corner_stage route/5_1_global
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_detail.drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes again and extracts, and a round that ends worse is taken back.
# The margins cover the sign-off's reading of the same layout, which can be worse than the flow's
# own extraction, and the amount by which the rounds stop short of their aim. The top's longer
# nets read up to 14 ps worse in setup and 8.5 ps in hold at sign-off, so it takes more.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set margins {bct {15 9} bct_tile {5 5} bct_fit {5 5}}   ;# setup and hold, ps
lassign [dict get $margins $design] setup_margin hold_margin
repair_extracted_timing $setup_margin $hold_margin $extraction_rules $reports/5_2_detail.drc.rpt
set markers [finish_routes]

save_stage route/5_2_detail
report_stage 5_2_detail
report_corners 5_2_detail
set report [open $reports/5_2_detail.txt a]
puts $report [format "%-22s %d" router_markers $markers]
close $report
