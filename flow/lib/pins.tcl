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
