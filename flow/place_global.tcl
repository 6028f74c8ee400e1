source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage place/3_1_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Regions steer this placement only. Repair and legalization would keep every buffer they add out
# of them, far from its nets, so the regions go once the cells stand in them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
save_stage place/3_2_global
report_stage 3_2_global
