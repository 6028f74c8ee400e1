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
# The row below that edge therefore ends before the notch's inner corner, and so does every row
# beside the notch. The router takes the notch for an obstruction, and a rail that ends on its edge
# breaks the end-of-line keep-out there, so the rows stop two sites short of it.
set notch_x [ord::microns_to_dbu $half_width]
set notch_y [ord::microns_to_dbu $half_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMin] >= $notch_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site_master [$row getSite]
  set orientation [$row getOrient]
  set name [$row getName]
  set sites [expr {($notch_x - $row_x) / [$site_master getWidth] - 2}]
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

# RESULT PINS
# The result bus leaves on the west edge, centred on the central channel.
set central_bottom [expr {$south_base + $tile_height + $macro_halo}]
set central_top [expr {$north_base - $macro_halo}]
set central_middle [expr {($central_bottom + $central_top) / 2.0}]
set result_ports {}
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    lappend result_ports [$bterm getName]
  }
}
set first [expr {$central_middle - ([llength $result_ports] - 1) * $result_pin_pitch / 2.0}]
place_pin_row $result_ports $pin_layer_horizontal $pin_depth $first 0 $result_pin_pitch

# NOTCH PINS
set event_ports {}
foreach bterm [$block getBTerms] {
  if {[string match ev_* [$bterm getName]]} {
    lappend event_ports [$bterm getName]
  }
}
place_notch_pins $event_ports $pin_layer_horizontal $pin_layer_vertical $notch_pin_pitch $notch_pin_start

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID AND BUMPS
source $::env(LEVEL_FLOW)/grid.tcl

# SOUTH PINS
# After the grid, so that the pins keep clear of its straps.
place_pin_plan $pin_plan
check_pins_placed

# SCAN FLOPS
set replaced [scan_replace $scan_enable]
puts "scan: $replaced flops replaced by their scan twins"

# OWN LOGIC REGIONS
# The central channel keeps its tracks for the buses that must cross it, so the top's registers and
# clock gates are held to regions, found by name without the escapes of generated scopes. The
# channel registers of each bus sit next to the pins that they drive, in the half of the channel on
# their partition's side, so that only their shared sources cross the channel. This follows the
# scan replacement, which makes the flops anew.
proc hold_to_region {name prefixes boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: $count cells held to $name"
}

# Control east of and above the fit
set fit_east [expr {$channel + $tile_width + $channel + $fit_width}]
set north_tile_east [expr {$channel + $tile_width}]
hold_to_region control $control_prefixes [list \
  [list [expr {$fit_east + $macro_halo}] $north_base $half_width $height] \
  [list [expr {$north_tile_east + $macro_halo}] [expr {$north_base + $fit_height + $macro_halo}] $half_width $height]]

# Register port at the south edge
set south_tile1_west [expr {2 * $channel + $tile_width}]
hold_to_region register_port $register_port_prefixes [list \
  [list [expr {$north_tile_east + $macro_halo}] 0 [expr {$south_tile1_west - $macro_halo}] $register_port_reach] \
  [list [expr {$north_tile_east + $macro_halo}] 0 [expr {$south_tile1_west + $register_port_reach}] \
    [expr {$south_base - $macro_halo}]]]

# Result buffer in the west channel
hold_to_region result $result_prefixes [list \
  [list 0 [expr {$central_middle - $result_reach / 2.0}] [expr {$channel - $macro_halo}] \
    [expr {$central_middle + $result_reach / 2.0}]]]

# Channel registers of each tile
foreach name [concat $tile_names $north_tile] {
  regexp {(\d+)$} $name -> index
  set tile_x [ord::dbu_to_microns [lindex [[dict get $partitions $name] getLocation] 0]]
  if {$name eq $north_tile} {
    set low $central_middle
    set high $central_top
  } else {
    set low $central_bottom
    set high $central_middle
  }
  hold_to_region ${name}_channel [list "g_channel\[$index\].u_ev_pipe." "g_channel\[$index\].u_ctl_pipe."] \
    [list [list $tile_x $low [expr {$tile_x + $pipe_reach}] $high]]
}

# The zone sums of every tile gather below the fit's inputs.
hold_to_region zone_sums {g_channel[0].u_zs_pipe. g_channel[1].u_zs_pipe. g_channel[2].u_zs_pipe. \
  g_channel[3].u_zs_pipe.} [list [list [expr {$south_tile1_west + $macro_halo}] $central_middle \
  [expr {$half_width - $macro_halo}] $central_top]]

# LOGIC BETWEEN THE REGISTERS
# A gate joins the group of the registers and partitions that its output reaches, when they are all
# of one group, or else that of the registers that feed it. Gates between groups stay free.
proc endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc cone_groups {inst direction} {
  set key $direction,[$inst getId]
  if {[info exists ::cone_memo($key)]} {
    return $::cone_memo($key)
  }
  set ::cone_memo($key) {}
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend groups ""
    }
    foreach other [$net getITerms] {
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set neighbour [$other getInst]
      if {[endpoint $neighbour]} {
        lappend groups [group_name $neighbour]
      } else {
        lappend groups {*}[cone_groups $neighbour $direction]
      }
    }
  }
  set groups [lsort -unique $groups]
  set ::cone_memo($key) $groups
  return $groups
}

set joined 0
foreach inst [$block getInsts] {
  if {[endpoint $inst] || [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach direction {out in} {
    set groups [cone_groups $inst $direction]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
      [$block findGroup [lindex $groups 0]] addInst $inst
      incr joined
      break
    }
  }
}
puts "floorplan: $joined gates joined the groups of their registers"

save_stage floorplan/2_floorplan
report_stage 2_floorplan
