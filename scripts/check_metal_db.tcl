read_db $::env(METAL_DB)
set block [ord::get_db_block]
set faults [dict create]

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SPARES
# A spare gate is unused while every input hangs on a tie cell and nothing reads its output.
set counts [dict create gates 0 gates_unused 0 ties 0 flops 0 tie_nets 0 not_locked 0]
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    dict incr counts not_locked
    dict lappend faults "spares not LOCKED" $name
  }

  if {[string match SDFH* $master]} {
    dict incr counts flops
    if {[$inst isDoNotTouch]} {
      dict lappend faults "spare flops with dont_touch, which stops the tree builder" $name
    }
    continue
  }

  if {[string match TIE* $master]} {
    dict incr counts ties
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [$iterm getNet] $name
      }
    }
    if {![$inst isDoNotTouch]} {
      dict lappend faults "spare ties without dont_touch" $name
    }
    continue
  }

  dict incr counts gates
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        set unused 0
      }
    } elseif {![tie_driven $net]} {
      set unused 0
    }
  }
  if {$unused} {
    dict incr counts gates_unused
  }
  if {![$inst isDoNotTouch]} {
    dict lappend faults "[expr {$unused ? "unused" : "used"}] spare gates without dont_touch" $name
  }
}
dict for {net tie} $tie_nets {
  dict incr counts tie_nets
  if {![$net isDoNotTouch]} {
    dict lappend faults "spare tie nets without dont_touch" [$net getName]
  }
}
if {[dict get $counts gates] == 0} {
  dict lappend faults "no spare gates" -
}

# PLACEMENT STATUS
# The flow locks taps, partitions and spares and leaves the rest PLACED. FIRM is what a DEF read
# gives a FIXED cell, so any FIRM cell shows a database rebuilt from its DEF.
set firm 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    incr firm
    dict lappend faults "FIRM cells, as read back from a DEF" [$inst getName]
  }
}

# SUPPLIES AND LAYERS
set rules 0
set supplies 0
set connected_supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set connected 0
  foreach rule [$block getGlobalConnects] {
    if {[$rule getNet] eq $net} {
      set connected 1
      incr rules
    }
  }
  if {$connected} {
    incr connected_supplies
  } else {
    dict lappend faults "supplies without a global connection rule" [$net getName]
  }
}
set layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] \
  [$block getMaxLayerForClock]]
if {[tcl::mathfunc::min {*}$layers] <= 0} {
  dict lappend faults "routing layers not set" $layers
}

# REPORT
set lines [list \
  [format "%-26s %s" database $::env(METAL_DB)] \
  [format "%-26s %d" spare_gates [dict get $counts gates]] \
  [format "%-26s %d" spare_gates_unused [dict get $counts gates_unused]] \
  [format "%-26s %d" spare_ties [dict get $counts ties]] \
  [format "%-26s %d" spare_tie_nets [dict get $counts tie_nets]] \
  [format "%-26s %d" spare_flops [dict get $counts flops]] \
  [format "%-26s %d" spares_not_locked [dict get $counts not_locked]] \
  [format "%-26s %d" firm_cells $firm] \
  [format "%-26s %d of %d supplies, %d rules" global_connections $connected_supplies $supplies $rules] \
  [format "%-26s signal %d to %d, clock %d to %d" routing_levels {*}$layers]]
set total 0
dict for {kind names} $faults {
  incr total [llength $names]
  lappend lines [format "FAIL %5d %s: %s" [llength $names] $kind \
    "[lrange $names 0 3][expr {[llength $names] > 4 ? " ..." : ""}]"]
}
lappend lines [format "%-26s %s" verdict [expr {$total == 0 ? "PASS" : "FAIL"}]]
set file [open $::env(METAL_DB_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$total > 0} {
  error "metal database: $total faults, see $::env(METAL_DB_REPORT)"
}
