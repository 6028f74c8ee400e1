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

# OUTLINE
# The core holds the logic, scan flops included, at the target utilization, and is made square to
# whole sites and rows.
lassign [scan_cell_area] logic_area macro_area
set core_area [expr {$logic_area / $utilization}]
lassign [site_size $site] site_width row_height
set width [expr {sqrt($core_area / $aspect_ratio)}]
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $width / $row_height))}]
set height [expr {$rows * $row_height}]

floorplan_rows $site $rows $sites
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_outline_report [list \
  logic_area_um2 [format %.1f $logic_area] \
  utilization $utilization \
  core_area_um2 [format %.1f $core_area] \
  width_um [format %.3f $width] \
  height_um [format %.3f $height]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# POWER GRID
# Rails on M1 and M2 and straps on M5, which are also the partition's supply pins. The top reaches
# them from its own layers above.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# PINS
# After the grid, so that the pins keep clear of its straps.
place_pin_plan $pin_plan
check_pins_placed

# SCAN FLOPS
set replaced [scan_replace $scan_enable]
puts "scan: $replaced flops replaced by their scan twins"

save_stage floorplan/2_floorplan
report_stage 2_floorplan
