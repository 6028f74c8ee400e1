source flow/lib/design.tcl
source flow/lib/outline.tcl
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

# PARTITIONS
# Found by master and instance name, so that a missing or renamed copy stops the floorplan.
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master || $master eq $fit_master} {
    dict set partitions [$inst getName] $inst
  }
}
foreach name [concat $tile_names $north_tile $fit_name] {
  if {![dict exists $partitions $name]} {
    error "no partition $name among [dict keys $partitions]"
  }
}
set tile [$db findMaster $tile_master]
set fit [$db findMaster $fit_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set fit_width [ord::dbu_to_microns [$fit getWidth]]
set fit_height [ord::dbu_to_microns [$fit getHeight]]

# OUTLINE
# The bottom strip of three tiles and four channels sets the width, and the height is half of it.
# The north-east quarter is left out for the counting block, so the die is an L. Its corners sit on
# the site and row grid.
lassign [site_size $site] site_width row_height
set strip [expr {3 * $tile_width + 4 * $channel}]
set half_width [expr {ceil($strip / 2.0 / $site_width) * $site_width}]
set width [expr {2 * $half_width}]
set half_height [expr {ceil($width * $aspect_ratio / 2.0 / $row_height) * $row_height}]
set height [expr {2 * $half_height}]

# The central channel lies just below the notch's south edge, so that it keeps its full width past
# the notch, where the east tiles' buses and half the event pins run. The north tile and the fit
# stand side by side on that edge, and the south tiles below the channel.
set north_base $half_height
set south_base [expr {$half_height - $channel - $tile_height}]
set north_room [expr {$height - $north_base - $tile_height}]
set west_room [expr {$half_width - $channel - $tile_width - $channel - $fit_width}]
if {$north_room < 0 || $west_room < 0} {
  error "the north-west quarter has no room for $north_tile and $fit_name"
}
if {$south_base < $channel / 2.0} {
  error "the south edge channel of [format %.2f $south_base] um is too narrow"
}

set outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The rail along the notch's south edge would lie half outside the die, and the grid leaves it out.
# The row below that edge therefore ends at the notch's inner corner.
set notch_x [ord::microns_to_dbu $half_width]
set notch_y [ord::microns_to_dbu $half_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site_master [$row getSite]
  set orientation [$row getOrient]
  set name [$row getName]
  set sites [expr {($notch_x - $row_x) / [$site_master getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $row_x $row_y $orientation HORIZONTAL $sites \
      [$site_master getWidth]
  }
}

lassign [scan_cell_area] logic_area partition_area
write_outline_report [list \
  tile_um "[format %.3f $tile_width] x [format %.3f $tile_height]" \
  fit_um "[format %.3f $fit_width] x [format %.3f $fit_height]" \
  channel_um $channel \
  width_um [format %.3f $width] \
  height_um [format %.3f $height] \
  notch_corner_um "[format %.3f $half_width] [format %.3f $half_height]" \
  die_area_um2 [format %.1f [expr {$width * $height - $half_width * $half_height}]] \
  partition_area_um2 [format %.1f $partition_area] \
  logic_area_um2 [format %.1f $logic_area] \
  south_margin_um [format %.3f $south_base] \
  north_margin_um [format %.3f $north_room] \
  own_region_width_um [format %.3f $west_room]]

# PARTITION PLACEMENT
# The south tiles keep R0, so their pin edges face north into the central channel. The north tile
# is mirrored about the x axis, so that its pin edge faces the same channel from above. The fit
# stands east of it at the notch's inner corner, with its zone-sum edge on the channel.
# place_macro moves each partition by up to a few tens of nanometres, so that its pins lie on the
# routing tracks.
proc place_partition {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}
set x $channel
foreach name $tile_names {
  place_partition [dict get $partitions $name] $x $south_base R0
  set x [expr {$x + $tile_width + $channel}]
}
place_partition [dict get $partitions $north_tile] $channel $north_base MX
place_partition [dict get $partitions $fit_name] [expr {$channel + $tile_width + $channel}] $north_base R0

# RESULT REGISTERS
# The result buffer answers res_ready within the cycle, so it is held to the west edge, where the
# west channel meets the central channel, and the result pins follow it there.
set central_bottom [expr {$south_base + $tile_height + $macro_halo}]
set central_top [expr {$north_base - $macro_halo}]
set central_middle [expr {($central_bottom + $central_top) / 2.0}]
set region [odb::dbRegion_create $block result_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [ord::microns_to_dbu [expr {$central_middle - $result_reach / 2.0}]] \
  [ord::microns_to_dbu [expr {$channel - $macro_halo}]] [ord::microns_to_dbu [expr {$central_middle + $result_reach / 2.0}]]
odb::dbBox_create $region 0 [ord::microns_to_dbu $central_bottom] \
  [ord::microns_to_dbu $result_reach] [ord::microns_to_dbu $central_top]
set result_cells 0
foreach inst [$block getInsts] {
  if {[string match $result_pattern [$inst getName]]} {
    $region addInst $inst
    incr result_cells
  }
}
puts "floorplan: $result_cells cells of the result buffer held to the west edge"

set result_ports {}
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    lappend result_ports [$bterm getName]
  }
}
set first [expr {$central_middle - ([llength $result_ports] - 1) * $result_pin_pitch / 2.0}]
place_pin_row $result_ports $pin_layer_horizontal $pin_depth $first 0 $result_pin_pitch

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and low straps serve the top's own cells in the channels. M7 runs over the whole die and
# the M8 and M9 mesh carries the current from the bumps on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The tiles' supply pins are M6 straps, crossed by the M7 straps above.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tiles -layers [list $tile_power_pin_layer M7] -cut_pitch 0.078

# The fit's supply pins are M5 straps, parallel to M7, so M6 straps over the fit join them.
define_pdn_grid -name fit -macro -cells $fit_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid fit -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid fit -layers [list $fit_power_pin_layer M6]
add_pdn_connect -grid fit -layers {M6 M7} -cut_pitch 0.078
pdngen

# SCAN FLOPS
set replaced [scan_replace $scan_enable]
puts "scan: $replaced flops replaced by their scan twins"

save_stage floorplan/2_floorplan
report_stage 2_floorplan
