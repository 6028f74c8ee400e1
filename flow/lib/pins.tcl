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

proc place_pin_row {ports layer x y step_x step_y} {
  foreach port [lsort -command port_order $ports] {
    place_pin -pin_name $port -layer $layer -location [list $x $y]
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
  place_pin_row [lrange $ports 0 [expr {$half - 1}]] $horizontal_layer \
    [expr {$corner_x - $::pin_depth}] [expr {$corner_y + $start}] 0 $pitch
  place_pin_row [lrange $ports $half end] $vertical_layer \
    [expr {$corner_x + $start}] [expr {$corner_y - $::pin_depth}] $pitch 0
}
