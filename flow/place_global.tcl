source flow/lib/design.tcl
source flow/lib/reports.tcl
source flow/lib/spares.tcl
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

# SPARE CELLS
# Placed now, while the tile's accumulate channels are still blockages, and locked, so that repair,
# legalization, the tree and routing all work around them. The spare flops join the chains here,
# which rewrites the chain list of the scan stage.
set keepouts [spare_keepouts $spare_halo $spare_channel_gap $spare_channel_across]
file mkdir $::env(LEVEL_DIR)/reports
if {![info exists spare_strips]} {
  set spare_strips {}
  set spare_strip_pitch 0
}
set flops [insert_spares $spare_mix $spare_cluster_rows $spare_grid $spare_min_cells $spare_control \
  $spare_control_flops $keepouts $::env(LEVEL_DIR)/reports/spares.txt $spare_strips $spare_strip_pitch]
splice_spare_flops $flops $spare_clock $scan_enable scan_out $::env(LEVEL_DIR)/place/scan_chains.txt
global_connect

estimate_parasitics -placement
save_stage place/3_2_global
report_stage 3_2_global
