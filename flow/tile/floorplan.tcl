source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_timing

set block [ord::get_db_block]
set db [ord::get_db]

# SRAMS
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_name_pattern [$inst getName] -> bank buffer]} {
    error "cannot tell the bank of [$inst getName]"
  }
  dict set srams $bank $buffer $inst
}
if {[dict size $srams] != 4} {
  error "expected four banks of $sram_master, found [dict size $srams]"
}
set sram [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# OUTLINE
# The band of four SRAM pairs along the south edge sets the width, and the frozen row count the
# height. Flops are counted at the area of their scan twins, which replace them below, so that the
# utilization reported is the one after scan.
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_$flavor]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set pair_width [expr {2 * $sram_width + $accumulate_channel}]
set band_width [expr {4 * $pair_width + 3 * $plain_channel}]

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set sites [expr {int(ceil($band_width / $site_width))}]
set width [expr {$sites * $site_width}]
set rows $core_rows
set height [expr {$rows * $row_height}]
set core_area [expr {$width * $height}]
set reached [expr {($logic_area + $macro_area) / $core_area}]
if {$height < $sram_height + 2 * $macro_halo + 10.0} {
  error "core of [format %.1f $height] um is too low for the SRAM band"
}

floorplan_rows $site $rows $sites
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

file mkdir $::env(LEVEL_DIR)/reports
set report [open $::env(LEVEL_DIR)/reports/outline.txt w]
puts $report [format "%-22s %.1f" logic_area_um2 $logic_area]
puts $report [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %.2f" utilization_target $utilization]
puts $report [format "%-22s %.4f" utilization $reached]
puts $report [format "%-22s %.1f" core_area_um2 $core_area]
puts $report [format "%-22s %.3f" width_um $width]
puts $report [format "%-22s %.3f" height_um $height]
close $report

# SRAM BAND
# In pair k, A_k is mirrored so that its pins face east and B_k's pins face west, both into the
# accumulate channel that holds bank k's accumulate unit. Pairs meet back to back across plain channels.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set band_top [expr {$core_y + $sram_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x_a [expr {$core_x + $bank * ($pair_width + $plain_channel)}]
  set x_b [expr {$x_a + $sram_width + $accumulate_channel}]
  place_macro -macro_name [[dict get $srams $bank a] getName] -location [list $x_a $core_y] -orientation MY
  place_macro -macro_name [[dict get $srams $bank b] getName] -location [list $x_b $core_y] -orientation R0
  [dict get $srams $bank a] setPlacementStatus LOCKED
  [dict get $srams $bank b] setPlacementStatus LOCKED
}

# TAPS
# Row pieces under 10 um, as in the plain channels, are dropped, so that those channels carry wires only.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10.0

# ACCUMULATE CHANNELS
# Held at reduced density for the ECO. The blockage stops short of the end caps, which the placement
# check would otherwise count as cells outside the rows.
set end_cap [expr {[ord::dbu_to_microns [[$db findMaster $tap_master] getWidth]] + 0.4}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x_a [expr {$core_x + $bank * ($pair_width + $plain_channel)}]
  set left [expr {$x_a + $sram_width + $macro_halo + $end_cap}]
  set right [expr {$x_a + $sram_width + $accumulate_channel - $macro_halo - $end_cap}]
  create_blockage -region [list $left $core_y $right [expr {$band_top + $macro_halo}]] \
    -max_density $accumulate_density
}

# POWER GRID
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 pitch divides the period of pairs and plain channels, so that every accumulate channel has
# a strap pair just inside each end of its rows. The channel rows end at the macro halos, and with a
# free pitch some of their M2 rails hung several microns from the nearest via. That pitch leaves the
# west edge 4.6 um from its first pair, so one more pair stands at the edge.
set m5_pitch [format %.3f [expr {($pair_width + $plain_channel) / $m5_straps_per_period}]]
set m5_offset [format %.3f [expr {fmod($sram_width + $macro_halo + 0.24, $m5_pitch)}]]

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs draw most of the tile's current, and their supply pins are M4 bars across the macro that
# join the grid only where M5 crosses them. The core straps gave each macro one or two pairs, which
# left over 10 mV of drop, so each macro gets its own M5 pairs at a fine pitch, centred and clear of
# the M5 obstruction along the pin edge, with vias down to every bar and up to the M6 straps.
set sram_pairs [expr {int(($sram_width - 2 * $sram_strap_margin - 0.192) / $sram_strap_pitch) + 1}]
set sram_offset [expr {($sram_width - ($sram_pairs - 1) * $sram_strap_pitch - 0.192) / 2}]

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset $sram_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# The SRAM straps run to the south edge, where the grid generator leaves M5 pins. The partition's
# supply pins are its M6 straps alone, so the others are removed.
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $power_pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# PINS
# After the grid, so that the pins keep clear of its straps.
place_pin_plan $pin_plan
check_pins_placed

# SCAN FLOPS
set replaced [scan_replace $scan_enable]
puts "scan: $replaced flops replaced by their scan twins"

save_stage floorplan/2_floorplan
report_stage 2_floorplan
