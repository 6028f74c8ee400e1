# MACRO PIN ACCESS
# A via that lands on a macro pin from the layer above spreads its enclosure over the pin's edge, into
# the macro's own supply bars. An obstruction on that layer along each pin edge keeps the vias off,
# so that the router enters the pins on their own layer from outside.
proc keep_vias_off_pins {master layer inside outside} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set low_y ""
    set high_y ""
    set edge ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [$iterm getBBox]
      set low_y [expr {$low_y eq "" ? [$pin yMin] : min($low_y, [$pin yMin])}]
      set high_y [expr {$high_y eq "" ? [$pin yMax] : max($high_y, [$pin yMax])}]
      set edge [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    }
    set in [ord::microns_to_dbu $inside]
    set out [ord::microns_to_dbu $outside]
    if {$edge eq "west"} {
      odb::dbObstruction_create $block $tech_layer [expr {[$box xMin] - $out}] $low_y \
        [expr {[$box xMin] + $in}] $high_y
    } else {
      odb::dbObstruction_create $block $tech_layer [expr {[$box xMax] - $in}] $low_y \
        [expr {[$box xMax] + $out}] $high_y
    }
    incr count
  }
  puts "route: $layer kept off the pin edges of $count $master"
}
