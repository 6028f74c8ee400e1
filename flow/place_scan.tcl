source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage floorplan/2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only for the chain order and the pin places; the timed placement follows in the next stage.
global_placement -skip_io -density $place_density

# SCAN CHAINS
set block [ord::get_db_block]
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
  }
}
file mkdir $::env(LEVEL_DIR)/place
set stitched [scan_stitch $chains scan_in scan_out $scan_max_flops $scan_not_last \
  $::env(LEVEL_DIR)/place/scan_chains.txt]
puts "scan: $stitched chains stitched"

# PINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
    lappend ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $ports -region $pin_edge:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

estimate_parasitics -placement
save_stage place/3_1_scan
report_stage 3_1_scan
