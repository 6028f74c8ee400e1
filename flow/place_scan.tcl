source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage floorplan/2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only for the chain order and the pin places; the timed placement follows in the next stage.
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
# All pins go to one edge, or each to the side of the first pattern in pin_sides that it matches.
# Pins that the floorplan has fixed stay as they are.
if {![info exists pin_sides]} {
  set pin_sides [list * $pin_edge]
}
set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "FIXED"} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    error "no pin side for $name"
  }
  dict lappend sides $side $name
}
dict for {side ports} $sides {
  if {$side eq "notch"} {
    place_notch_pins $ports $pin_layer_horizontal $pin_layer_vertical $notch_pin_pitch $notch_pin_start
  } else {
    set_io_pin_constraint -pin_names $ports -region $side:*
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

estimate_parasitics -placement
save_stage place/3_1_scan
report_stage 3_1_scan
