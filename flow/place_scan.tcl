source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage floorplan/2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only for the chain order; the timed placement follows in the next stage.
global_placement -skip_io -density $place_density

# SCAN CHAINS
# A level whose scan ports also carry its partitions' chains names the count of its own.
set block [ord::get_db_block]
if {![info exists scan_chains]} {
  set scan_chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr scan_chains
    }
  }
}
file mkdir $::env(LEVEL_DIR)/place
set stitched [scan_stitch $scan_chains scan_in scan_out $scan_max_flops $scan_not_last \
  $::env(LEVEL_DIR)/place/scan_chains.txt]
puts "scan: $stitched chains stitched"

# PINS
# The floorplan places every pin from the level's pin plan, so none may be left to this stage.
check_pins_placed

estimate_parasitics -placement
save_stage place/3_1_scan
report_stage 3_1_scan
