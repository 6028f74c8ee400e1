# PIN ROWS
# Ports are placed in order, single-bit ports first and bus bits by index, from a first centre in
# fixed steps. Pins placed so are fixed, and the pin placer later leaves them where they are.
proc port_order {a b} {
  set bus_a [regexp {^(.*)\[([0-9]+)\]$} $a -> name_a index_a]
  set bus_b [regexp {^(.*)\[([0-9]+)\]$} $b -> name_b index_b]
  if {$bus_a != $bus_b} {
    return [expr {$bus_a - $bus_b}]
  }
  if {!$bus_a || $name_a ne $name_b} {
    return [string compare $a $b]
  }
  return [expr {$index_a - $index_b}]
}

# A pin's centre line must lie on a track of its layer, so each place along the row is moved to the
# nearest one.
proc nearest_track {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set target [ord::microns_to_dbu $value]
  set best [lindex $lines 0]
  foreach line $lines {
    if {abs($line - $target) < abs($best - $target)} {
      set best $line
    }
  }
  return [ord::dbu_to_microns $best]
}

proc place_pin_row {ports layer x y step_x step_y {size {}}} {
  set options {}
  if {$size ne ""} {
    set options [list -pin_size $size]
  }
  foreach port [lsort -command port_order $ports] {
    set pin_x [expr {$step_x != 0 ? [nearest_track $layer x $x] : $x}]
    set pin_y [expr {$step_y != 0 ? [nearest_track $layer y $y] : $y}]
    place_pin -pin_name $port -layer $layer -location [list $pin_x $pin_y] {*}$options
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# Half the default pin length, so that a pin centred this far inside ends on the die edge.
set pin_depth 0.042

# NOTCH PINS
# The reflex corner of an L-shaped die is the notch's inner corner. The first half of the ports goes
# up the notch's vertical edge on the horizontal pin layer, the rest along its horizontal edge on the
# vertical pin layer, both from the corner outward.
# The router takes the notch for an obstruction of wide metal, which every pin must clear by the
# wide-metal spacing. These pins are therefore shorter than the least area asks, so that they keep
# that spacing and still lie within 0.1 um of the edge. The wire that reaches each pin makes up the
# area.
set notch_pin_clearance 0.072
set notch_pin_length 0.054

proc notch_corner {} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$box xMin] && $x != [$box xMax] && $y != [$box yMin] && $y != [$box yMax]} {
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  error "the die has no notch"
}

proc place_notch_pins {ports horizontal_layer vertical_layer pitch start} {
  lassign [notch_corner] corner_x corner_y
  set ports [lsort -command port_order $ports]
  set half [expr {int(ceil([llength $ports] / 2.0))}]
  set inset [expr {$::notch_pin_clearance + $::notch_pin_length / 2.0}]
  set tech [[ord::get_db] getTech]
  set horizontal_width [ord::dbu_to_microns [[$tech findLayer $horizontal_layer] getWidth]]
  set vertical_width [ord::dbu_to_microns [[$tech findLayer $vertical_layer] getWidth]]
  place_pin_row [lrange $ports 0 [expr {$half - 1}]] $horizontal_layer [expr {$corner_x - $inset}] \
    [expr {$corner_y + $start}] 0 $pitch [list $::notch_pin_length $horizontal_width]
  place_pin_row [lrange $ports $half end] $vertical_layer [expr {$corner_x + $start}] \
    [expr {$corner_y - $inset}] $pitch 0 [list $vertical_width $::notch_pin_length]

  # A port that nothing inside reads gets no wire to make up the least area, so its pin takes a
  # second shape that lengthens it inward to the default length.
  set block [ord::get_db_block]
  set extension [ord::microns_to_dbu [expr {2 * $::pin_depth - $::notch_pin_length}]]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {[llength [[$bterm getNet] getITerms]] > 0} {
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getName] eq $horizontal_layer} {
      odb::dbBox_create $bpin $layer [expr {[$box xMin] - $extension}] [$box yMin] [$box xMin] [$box yMax]
    } else {
      odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] - $extension}] [$box xMax] [$box yMin]
    }
  }
}

# PIN PLAN
# A plan row places one group of ports on one edge and layer: {edge layer anchor offset pitch ports}.
# The ports are taken in the order listed, each bus from bit 0, and a name with an index stands for
# that bit alone. The anchor places the group:
#   low        first pin at offset from the west or south corner, the rest east or north of it
#   high       last pin at offset from the east or north corner
#   middle     group centred on the edge, moved by offset
#   partition  each pin in line with the partition pin that its net reaches (offset and pitch unused)
# Each pin takes the first free track at or past its place. A track is free when the pin keeps the
# wide-metal spacing from every supply shape of its layer and lies two tracks or more from every pin
# placed before it, so the plan needs no knowledge of the grid. Ports that an earlier row or the
# floorplan has placed are skipped by a partition row.
set strap_clearance 0.072
set fixed_status {FIRM FIXED LOCKED}           ;# a pin in any of these stays where it is

proc plan_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend bits [list [$bterm getName] $index]
      }
    }
    if {[llength $bits] == 0} {
      error "pin plan: no port $name"
    }
    foreach bit [lsort -integer -index 1 $bits] {
      lappend ports [lindex $bit 0]
    }
  }
  return $ports
}

proc track_lines {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

# Axis along the edge, centre line of its pins across it, and the edge's two ends, in microns.
proc edge_frame {edge} {
  set box [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  switch $edge {
    bottom {return [list x [expr {$y0 + $::pin_depth}] $x0 $x1]}
    top {return [list x [expr {$y1 - $::pin_depth}] $x0 $x1]}
    left {return [list y [expr {$x0 + $::pin_depth}] $y0 $y1]}
    right {return [list y [expr {$x1 - $::pin_depth}] $y0 $y1]}
  }
  error "pin plan: no edge $edge"
}

# Stretches along the edge, in database units, that the centre line of a new pin must avoid.
proc blocked_stretches {layer axis across} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set half_width [expr {[$tech_layer getWidth] / 2}]
  set reach [ord::microns_to_dbu [expr {2 * $::pin_depth + $::strap_clearance}]]
  set line [ord::microns_to_dbu $across]
  set keep [ord::microns_to_dbu $::strap_clearance]
  set tracks [track_lines $layer $axis]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set stretches {}

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set stretch [edge_stretch $box $tech_layer $axis $line $reach]
        if {$stretch ne ""} {
          lassign $stretch low high
          lappend stretches [list [expr {$low - $keep - $half_width}] [expr {$high + $keep + $half_width}]]
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set stretch [edge_stretch $box $tech_layer $axis $line $reach]
        if {$stretch ne ""} {
          set centre [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2}]
          lappend stretches [list [expr {$centre - 2 * $pitch + 1}] [expr {$centre + 2 * $pitch - 1}]]
        }
      }
    }
  }
  return $stretches
}

# Extent along the edge of a shape on the layer that comes within reach of the pins' centre line.
proc edge_stretch {box tech_layer axis line reach} {
  if {[$box getTechLayer] ne $tech_layer} {
    return ""
  }
  if {$axis eq "x"} {
    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high near far
  } else {
    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high near far
  }
  if {$far < $line - $reach || $near > $line + $reach} {
    return ""
  }
  return [list $low $high]
}

proc place_pin_plan {plan} {
  set block [ord::get_db_block]
  foreach row $plan {
    lassign $row edge layer anchor offset pitch names
    lassign [edge_frame $edge] axis across low_end high_end
    set ports [plan_ports $names]
    set count [llength $ports]
    set tracks [track_lines $layer $axis]
    set reach [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]
    set stretches [blocked_stretches $layer $axis $across]
    switch $anchor {
      low {set first [expr {$low_end + $offset}]}
      high {set first [expr {$high_end - $offset - ($count - 1) * $pitch}]}
      middle {set first [expr {($low_end + $high_end - ($count - 1) * $pitch) / 2.0 + $offset}]}
      partition {set first 0.0}
      default {error "pin plan: no anchor $anchor"}
    }

    set previous -1
    set index 0
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$anchor eq "partition"} {
        if {[$bterm getFirstPinPlacementStatus] in $::fixed_status} {
          continue
        }
        set place [partition_pin_place $bterm $axis]
      } else {
        set place [expr {$first + $index * $pitch}]
      }
      set target [expr {max([ord::microns_to_dbu $place], $previous + 1)}]
      set track [free_track $tracks $stretches $target]
      if {$track eq ""} {
        error "pin plan: no free track for $port on the $edge edge past [format %.3f $place] um"
      }
      set centre [ord::dbu_to_microns $track]
      if {$axis eq "x"} {
        place_pin -pin_name $port -layer $layer -location [list $centre $across]
      } else {
        place_pin -pin_name $port -layer $layer -location [list $across $centre]
      }
      lappend stretches [list [expr {$track - $reach + 1}] [expr {$track + $reach - 1}]]
      if {$anchor ne "partition"} {
        set previous $track
      }
      incr index
    }
    puts "pins: [format %3d $index] on the $edge edge in $layer, [lindex $names 0] first"
  }
}

proc free_track {tracks stretches target} {
  set start [lsearch -integer -sorted -bisect $tracks $target]
  if {$start < 0 || [lindex $tracks $start] < $target} {
    incr start
  }
  foreach track [lrange $tracks $start end] {
    set clear 1
    foreach stretch $stretches {
      if {$track >= [lindex $stretch 0] && $track <= [lindex $stretch 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $track
    }
  }
  return ""
}

# Centre along the edge of the partition pin on the port's net, in microns.
proc partition_pin_place {bterm axis} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    return [ord::dbu_to_microns $centre]
  }
  error "pin plan: [$bterm getName] reaches no partition pin"
}

# Every signal pin must be placed by now.
proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni $::fixed_status} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] pins outside the pin plan: [lrange $loose 0 9]"
  }
}
