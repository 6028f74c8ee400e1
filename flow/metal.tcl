source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# SETTINGS
# A spare further than this from the nearest pin of the base on one of its nets is taken as too far
# for timing. A net of the base is tapped where its wires already run, so its every pin counts. A
# net between new cells alone may run further, and the repeaters below take care of it. At the
# top the register block's read data registers stand in the channel beside the fit, where no spare
# can stand, up to 60 um from the read mux, and the base drives them across that distance too.
set spare_reach 80.0

# A stand-in master (a NAND2 for an inverter) loads its input twice and is slower, so it is taken
# only where the nearest spare of the cell's own master lies more than this much wire further.
set stand_in_um 15.0
set spare_prefix spare_

# STAND-IN MASTERS
# A new cell can also take a spare of a wider master with two inputs joined: an inverter a NAND2,
# and a NOR2 an AOI21. A patch that rebuilds a read mux can need more inverters and NOR2 near one
# register than the clusters beside it hold, and the next cell of the right master is then far.
set stand_ins {
  INVx1 {NAND2x1 {A {A B}}}
  NOR2x1 {AOI21x1 {A {A1 A2} B B}}
}

# Masters that can take a new cell, its own first.
proc spare_masters {master} {
  set master [regsub {^DFFHQNx} $master SDFHx]
  set masters [list $master]
  regexp {^([^_]+)(_.*)$} $master -> function suffix
  if {[dict exists $::stand_ins $function]} {
    lappend masters [lindex [dict get $::stand_ins $function] 0]$suffix
  }
  return $masters
}

# Pins of a spare that take a pin of the new cell.
proc spare_pins {master spare pin} {
  regexp {^([^_]+)_} $master -> function
  if {[regsub {^DFFHQNx} $master SDFHx] eq [[$spare getMaster] getName]} {
    return [list $pin]
  }
  set pins [lindex [dict get $::stand_ins $function] 1]
  return [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : [list $pin]}]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# The free spare of a master pattern nearest a point, within a reach, or nothing.
proc nearest_free {free pattern x y reach} {
  set best ""
  dict for {master insts} $free {
    if {![string match $pattern $master]} {
      continue
    }
    foreach spare $insts {
      lassign [location $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  return $best
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

switch $::env(METAL_STEP) {
patch {
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $::env(METAL_BASE)
  set block [ord::get_db_block]
  set db [ord::get_db]

  # FREE SPARES
  # A spare gate is free while every input hangs on a tie cell and nothing reads its output. A spare
  # flop is free while its data input is tied, whatever its scan neighbours are.
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set tied 1
    set read 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set read 1
        }
      } elseif {![string match SDFH* $master] || [[$iterm getMTerm] getName] eq "D"} {
        set tied [expr {$tied && [tie_net $net]}]
      }
    }
    if {[string match TIE* $master]} {
      continue
    }
    if {$tied && ([string match SDFH* $master] || !$read)} {
      dict lappend free $master $inst
    }
  }
  dict for {master insts} $free {
    puts [format "metal: %4d free spares %s" [llength $insts] $master]
  }

  # PATCH
  # Each line is a Tcl list: a new cell, a new net, a pin and the net it joins, or a new register and
  # the register whose clock it shares.
  set file [open $::env(METAL_PATCH)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set cells [dict create]
  set new_nets {}
  set connections {}
  set registers [dict create]
  foreach line $lines {
    set args [lassign $line kind]
    switch $kind {
      cell {dict set cells {*}$args}
      net {lappend new_nets [lindex $args 0]}
      connect {lappend connections $args}
      clock {dict set registers {*}$args}
      default {error "metal: a metal revision removes nothing, and the patch has a line '$kind'"}
    }
  }

  # Pins of each net of the patch, by the name of its cell, whether new or in the base.
  set members [dict create]
  foreach connection $connections {
    lassign $connection name pin net
    dict lappend members $net [list $name $pin]
  }

  # SPARES FOR THE NEW CELLS
  # Nearest first: of all new gates whose nets reach a placed pin, the one with the closest free spare
  # of its master takes it, by the sum of the distances to the nearest placed pin of each of its nets,
  # and the rest are weighed again, so that a gate which joins only new cells follows them. A new
  # register waits until no gate can go, so that it stands between the logic that it reads and the
  # logic that reads it, rather than beside the register whose clock it shares, which can lie far
  # from both. Only a register that joins no placed pin at all takes that register's place.

  # Each net of a cell as two lists of points: the pins of the base that it joins, and the new cells
  # placed on it so far.
  proc cell_nets {name} {
    upvar block block registers registers connections connections members members chosen chosen cells cells
    set nets {}
    foreach connection $connections {
      lassign $connection cell pin net
      if {$cell ne $name} {
        continue
      }
      set base {}
      set new {}
      set existing [$block findNet $net]
      if {$existing ne "NULL"} {
        foreach iterm [$existing getITerms] {
          lappend base [location [$iterm getInst]]
        }
      }
      foreach member [dict get $members $net] {
        lassign $member other
        if {$other eq $name} {
          continue
        } elseif {[dict exists $chosen $other]} {
          lappend new [location [dict get $chosen $other]]
        } elseif {![dict exists $cells $other]} {
          lappend base [location [$block findInst $other]]
        }
      }
      if {[llength $base] + [llength $new] > 0} {
        lappend nets [list $base $new]
      }
    }
    if {[llength $nets] == 0 && [dict exists $registers $name]} {
      lappend nets [list [list [location [$block findInst [dict get $registers $name]]]] {}]
    }
    return $nets
  }

  proc nearest_point {x y points} {
    set best ""
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    return $best
  }

  # Wire of a new cell on a spare: the sum over its nets, and the furthest pin of the base that it
  # must reach.
  proc spare_cost {nets spare masters stand_in_cost} {
    lassign [location $spare] spare_x spare_y
    set cost [expr {[[$spare getMaster] getName] eq [lindex $masters 0] ? 0 : $stand_in_cost}]
    set far 0
    foreach net $nets {
      lassign $net base new
      incr cost [nearest_point $spare_x $spare_y [concat $base $new]]
      if {[llength $base] > 0} {
        set far [expr {max($far, [nearest_point $spare_x $spare_y $base])}]
      }
    }
    return [list $cost $far]
  }

  set stand_in_cost [ord::microns_to_dbu $stand_in_um]
  set chosen [dict create]
  set order {}
  set waiting [dict keys $cells]
  while {[llength $waiting] > 0} {
    set best ""
    set ready {}
    foreach name $waiting {
      if {![dict exists $registers $name] && [llength [cell_nets $name]] > 0} {
        lappend ready $name
      }
    }
    if {[llength $ready] == 0} {
      set ready $waiting
    }
    foreach name $ready {
      set nets [cell_nets $name]
      if {[llength $nets] == 0} {
        continue
      }
      set masters [spare_masters [dict get $cells $name]]
      set candidates {}
      foreach master $masters {
        if {[dict exists $free $master]} {
          lappend candidates {*}[dict get $free $master]
        }
      }
      if {[llength $candidates] == 0} {
        error "metal: no free spare [join $masters " or "] is left for $name"
      }
      set nearest ""
      foreach spare $candidates {
        lassign [spare_cost $nets $spare $masters $stand_in_cost] cost far
        if {$nearest eq "" || $far < [lindex $nearest 1]} {
          set nearest [list $spare $far]
        }
        if {[ord::dbu_to_microns $far] > $spare_reach} {
          continue
        }
        if {$best eq "" || $cost < $best_cost} {
          set best [list $name $spare $far]
          set best_cost $cost
        }
      }
      lassign $nearest spare far
      if {[ord::dbu_to_microns $far] > $spare_reach} {
        error [format "metal: the nearest free spare %s for %s, %s, lies %.1f um from a net that it joins, beyond the reach of %.1f um" \
          [[$spare getMaster] getName] $name [$spare getName] [ord::dbu_to_microns $far] $spare_reach]
      }
    }
    if {$best eq ""} {
      error "metal: [llength $waiting] new cells reach no placed pin"
    }
    lassign $best name spare far
    set master [[$spare getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    dict set chosen $name $spare
    lappend order $name
    set waiting [lsearch -all -inline -not -exact $waiting $name]
  }

  set report [open $reports/metal_spares.txt w]
  puts $report [format "%-36s %-24s %-28s %-12s %s" cell master spare distance_um wire_um]
  foreach name $order {
    set spare [dict get $chosen $name]
    lassign [spare_cost [cell_nets $name] $spare [spare_masters [dict get $cells $name]] $stand_in_cost] cost far
    puts $report [format "%-36s %-24s %-28s %-12.1f %.1f" $name [[$spare getMaster] getName] [$spare getName] \
      [ord::dbu_to_microns $far] [ord::dbu_to_microns $cost]]
  }

  # NEW REGISTERS ON SPARE FLOPS
  # A spare flop keeps its clock leaf and its scan neighbours. It serves only a register whose own
  # clock is the free-running tree of the same clock, since no clock gate is spare.
  dict for {name reference} $registers {
    set spare [dict get $chosen $name]
    set spare_clock [[$spare findITerm CLK] getNet]
    set reference_pin [[$block findInst $reference] findITerm CLK]
    if {![free_running [$reference_pin getNet]]} {
      error "metal: $name is clocked like $reference, behind a clock gate, and no spare flop is"
    }
    if {$spare_clock eq "NULL" || ![free_running $spare_clock]
        || [clock_root [$spare findITerm CLK]] ne [clock_root $reference_pin]} {
      error "metal: spare [$spare getName] for $name is not on the free-running tree of [clock_root $reference_pin]"
    }
    puts "metal: $name on spare [$spare getName], clock leaf [$spare_clock getName]"
  }

  # REWIRING
  # A spare's tied inputs leave their tie nets. The nets of the patch that a spare drives are its own
  # output net where it has one (a spare flop's scan link), and new nets elsewhere.
  set touched [dict create]
  dict for {name spare} $chosen {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] && [tie_net $net]} {
        $net setDoNotTouch 0
        dict set touched $net 1
        $iterm disconnect
      }
    }
  }
  set nets [dict create]
  foreach connection $connections {
    lassign $connection name pin net
    if {![dict exists $chosen $name]} {
      continue
    }
    set spare [dict get $chosen $name]
    set iterm [$spare findITerm [lindex [spare_pins [dict get $cells $name] $spare $pin] 0]]
    if {[$iterm isOutputSignal]} {
      set own [$iterm getNet]
      dict set nets $net [expr {$own ne "NULL" ? $own : [odb::dbNet_create $block $net]}]
    }
  }
  foreach net $new_nets {
    if {![dict exists $nets $net]} {
      error "metal: nothing in the patch drives $net"
    }
  }
  foreach connection $connections {
    lassign $connection name pin net_name
    set net [expr {[dict exists $nets $net_name] ? [dict get $nets $net_name] : [$block findNet $net_name]}]
    if {$net eq "NULL"} {
      error "metal: the base has no net $net_name"
    }
    if {[dict exists $chosen $name]} {
      set inst [dict get $chosen $name]
      set pins [spare_pins [dict get $cells $name] $inst $pin]
    } else {
      set inst [$block findInst $name]
      set pins [list $pin]
    }
    foreach spare_pin $pins {
      set iterm [$inst findITerm $spare_pin]
      if {[$iterm getNet] eq $net} {
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net 1
    }
  }

  # REPEATERS
  # A net that a new cell drives over more than repeater_span, from its driver to its furthest load,
  # is split by free spare buffers, so that no x1 cell drives the whole length.
  proc buffer_chain {free from_x from_y to_x to_y span stage_cost} {
    set nodes [list [list $from_x $from_y ""]]
    dict for {master insts} $free {
      if {[string match BUF* $master]} {
        foreach inst $insts {
          lappend nodes [concat [location $inst] [list $inst]]
        }
      }
    }
    lappend nodes [list $to_x $to_y ""]
    set last [expr {[llength $nodes] - 1}]
    set cost [dict create 0 0]
    set previous [dict create]
    set open [list 0]
    while {[llength $open] > 0} {
      set current [lindex $open 0]
      foreach node $open {
        if {[dict get $cost $node] < [dict get $cost $current]} {
          set current $node
        }
      }
      set open [lsearch -all -inline -not -exact $open $current]
      if {$current == $last} {
        break
      }
      lassign [lindex $nodes $current] x y
      for {set next 1} {$next <= $last} {incr next} {
        lassign [lindex $nodes $next] next_x next_y
        set hop [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$hop > $span} {
          continue
        }
        set total [expr {[dict get $cost $current] + $hop + ($next == $last ? 0 : $stage_cost)}]
        if {![dict exists $cost $next] || $total < [dict get $cost $next]} {
          if {![dict exists $cost $next]} {
            lappend open $next
          }
          dict set cost $next $total
          dict set previous $next $current
        }
      }
    }
    if {![dict exists $previous $last]} {
      return {}
    }
    set chain {}
    set node [dict get $previous $last]
    while {$node != 0} {
      set chain [linsert $chain 0 [lindex [lindex $nodes $node] 2]]
      set node [dict get $previous $node]
    }
    return $chain
  }

  set repeater_span 100.0
  set stage_cost 20.0
  set source_reach 20.0
  set repeaters 0
  set long [lsort -unique [dict values $nets]]
  while {[llength $long] > 0} {
    set long [lassign $long net]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [location [$driver getInst]] driver_x driver_y
    set far 0
    foreach iterm [$net getITerms] {
      lassign [location [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= $far} {
        set far [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set far_x $x
        set far_y $y
      }
    }
    if {[ord::dbu_to_microns $far] <= $repeater_span} {
      continue
    }

    # The shortest chain of free spare buffers from the driver to the furthest load with no hop
    # longer than repeater_span, each buffer counted as stage_cost of wire, so that a run over a
    # partition goes round it on the spares of the strips beside it.
    set stages [buffer_chain $free $driver_x $driver_y $far_x $far_y [ord::microns_to_dbu $repeater_span] \
      [ord::microns_to_dbu $stage_cost]]

    # Where no chain exists, a spare buffer beside the driver drives the far loads, so that the whole
    # length hangs on a buffer rather than on an x1 gate or a flop.
    if {[llength $stages] == 0} {
      set buffer [nearest_free $free BUF* $driver_x $driver_y [ord::microns_to_dbu $source_reach]]
      if {$buffer eq ""} {
        puts [format "metal: no free spare buffer lies along %s, which runs %.1f um" [$net getName] \
          [ord::dbu_to_microns $far]]
        continue
      }
      set stages [list $buffer]
    }

    # The loads beyond the first stage move to the last stage's output, the nearer ones stay on the
    # driver.
    lassign [location [lindex $stages 0]] stage_x stage_y
    set reach [expr {abs($stage_x - $driver_x) + abs($stage_y - $driver_y)}]
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [location [$iterm getInst]] x y
      if {$iterm ne $driver && abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend loads $iterm
      }
    }
    set input_net $net
    foreach stage $stages {
      set master [[$stage getMaster] getName]
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $stage]
      $stage setDoNotTouch 0
      set input [$stage findITerm A]
      [$input getNet] setDoNotTouch 0
      dict set touched [$input getNet] 1
      $input disconnect
      $input connect $input_net
      set repeated [odb::dbNet_create $block "[$input_net getName]_repeated"]
      [$stage findITerm Y] connect $repeated
      dict set touched $repeated 1
      dict set chosen "repeater [$input_net getName]" $stage
      lassign [location $stage] x y
      puts $report [format "%-36s %-24s %-28s %-12s %.1f" "repeater [$input_net getName]" $master [$stage getName] \
        - [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
      set input_net $repeated
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeated
    }
    incr repeaters [llength $stages]
  }
  close $report
  puts "metal: $repeaters repeaters on spare buffers and inverters"

  dict for {name spare} $chosen {
    if {![string match SDFH* [[$spare getMaster] getName]]} {
      $spare setDoNotTouch 1
    }
  }

  # A tie net that lost some of its spares still ties the rest of its cluster, so it takes dont_touch
  # back for the next fix.
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  # Every net whose pins changed loses its wires, and the list names them for the router.
  set file [open $::env(LEVEL_DIR)/route/metal_nets.txt w]
  foreach net [lsort [lmap net [dict keys $touched] {$net getName}]] {
    puts $file $net
  }
  close $file
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "metal: [dict size $chosen] spares used, [dict size $touched] nets changed"
  save_stage route/5_0_patch
}

route {
  # ROUTING OF THE CHANGED NETS
  # In a session that owns their wires the router also moves neighbours and clock trunks, so the
  # changed nets are routed in a session of their own, read from a DEF in which every other net is
  # special wiring and so fixed shapes. Antennas are cured by metal bridges alone, never by diodes or
  # repeaters.
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LEVEL_DIR)/route/5_1_held.def
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -verbose
  detailed_route -bridge_antennas -no_timing -output_drc $reports/5_2_detail.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_2_detail.antenna.rpt]
  if {$antennas > 0} {
    error "metal: $antennas antenna violations on the changed nets"
  }
  write_def $::env(LEVEL_DIR)/route/5_1_routed.def

  # WIRING OF THE CHANGED NETS
  # Each changed net's wire, one net a line, as the steps that the wire decoder reads, so that the
  # load step can encode it into the patched database. Junctions keep this session's ids, which the
  # load step maps to its own.
  set block [ord::get_db_block]
  set file [open $::env(LEVEL_DIR)/route/metal_nets.txt]
  set changed [split [string trim [read $file]] "\n"]
  close $file
  set opcodes [dict create]
  foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$kind] $kind
  }
  set out [open $::env(LEVEL_DIR)/route/5_1_wires.txt w]
  set decoder [odb::new_dbWireDecoder]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal: the routed DEF has no net $name"
    }
    set steps {}
    if {[$net getWire] ne "NULL"} {
      $decoder begin [$net getWire]
      while {[set kind [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
        set rule ""
        if {$kind in {PATH JUNCTION SHORT VWIRE} && [dict get $opcodes [$decoder peek]] eq "RULE"} {
          $decoder next
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
        }
        switch $kind {
          PATH {
            lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule]
          }
          JUNCTION - SHORT - VWIRE {
            lappend steps [list [string tolower $kind] [$decoder getJunctionValue] [[$decoder getLayer] getName] \
              [$decoder getWireType] $rule]
          }
          POINT {
            lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
          }
          POINT_EXT {
            lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
          }
          VIA {
            lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
          }
          TECH_VIA {
            lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
          }
          RECT {
            lappend steps [list rect {*}[$decoder getRect]]
          }
          ITERM {
            set iterm [$decoder getITerm]
            lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          }
          BTERM {
            lappend steps [list bterm [[$decoder getBTerm] getName]]
          }
          default {
            error "metal: the wire of $name has a step $kind that the load step cannot encode"
          }
        }
      }
    }
    puts $out [list $name $steps]
  }
  odb::delete_dbWireDecoder $decoder
  close $out
}

load {
  # ROUTED DATABASE
  # The patched database takes the routed wiring of the changed nets. It is never rebuilt from a
  # DEF, which would drop what DEF cannot carry: dont_touch on the spares and their tie nets, the
  # LOCKED places, the global connections of the supplies, the routing layers and the router's own
  # settings. The next metal fix starts from this database.
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $::env(LEVEL_DIR)/route/5_0_patch.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set file [open $::env(LEVEL_DIR)/route/5_1_wires.txt]
  set wires [split [string trim [read $file]] "\n"]
  close $file
  set encoder [odb::new_dbWireEncoder]
  foreach line $wires {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "metal: the patched database has no unrouted net $name"
    }
    # Guides of the base's global route no longer describe a changed net.
    $net clearGuides
    if {[llength $steps] == 0} {
      continue
    }
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach step $steps {
      set values [lassign $step kind]
      switch $kind {
        path {
          lassign $values layer_name type rule
          set layer [$tech findLayer $layer_name]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
          }
        }
        junction - short - vwire {
          lassign $values junction layer_name type rule
          set layer [$tech findLayer $layer_name]
          set arguments [list [dict get $junctions $junction]]
          if {$kind ne "junction"} {
            lappend arguments $layer
          }
          lappend arguments $type
          if {$rule ne ""} {
            lappend arguments [[$block findNonDefaultRule $rule] getLayerRule $layer]
          }
          set command [dict get {junction newPath short newPathShort vwire newPathVirtualWire} $kind]
          $encoder $command {*}$arguments
        }
        point {
          set coordinates [lassign $values junction]
          dict set junctions $junction [$encoder addPoint {*}$coordinates]
        }
        via {
          lassign $values junction via_name
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            error "metal: the patched database has no via $via_name for $name"
          }
          dict set junctions $junction [$encoder addVia $via]
        }
        tech_via {
          lassign $values junction via_name
          dict set junctions $junction [$encoder addTechVia [$tech findVia $via_name]]
        }
        rect {
          $encoder addRect {*}$values
        }
        iterm {
          lassign $values inst_name pin
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $values 0]]
        }
      }
    }
    $encoder end
  }
  odb::delete_dbWireEncoder $encoder
  puts "metal: wiring of [llength $wires] changed nets taken into the patched database"

  read_sdc -mode func $::env(SDC)
  read_wire_values
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene slow_shift -mode shift -liberty $::env(SLOW_LIBS)
  define_scene fast_shift -mode shift -liberty $::env(FAST_LIBS)
  set_scene slow

  detailed_route -check_only -output_drc $reports/5_2_detail.drc.rpt
  set file [open $reports/5_2_detail.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  save_stage route/5_2_detail
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LEVEL_DIR)/route/5_2_detail.spef
  read_spef $::env(LEVEL_DIR)/route/5_2_detail.spef
  report_stage 5_2_detail
  report_corners 5_2_detail
  set report [open $reports/5_2_detail.txt a]
  puts $report [format "%-22s %s" router_markers $markers]
  close $report

  # Timing repair would add or resize cells, so a miss fails the stage, and only another choice of
  # spares can mend it. So does a slew, load or fanout over its limit on a changed net.
  set file [open $::env(LEVEL_DIR)/route/metal_nets.txt]
  set changed [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed [string map {\\ {}} $name] 1
  }
  close $file
  set file [open $reports/5_2_detail.electrical.rpt]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    foreach net [get_nets -quiet -of_objects $object] {
      if {[dict exists $changed [string map {\\ {}} [get_full_name $net]]]} {
        error "metal: $pin on the changed net [get_full_name $net] is over an electrical limit, see reports/5_2_detail.electrical.rpt"
      }
    }
  }
  close $file

  foreach scene_name {slow fast slow_shift fast_shift} {
    foreach {check side} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene_name] $side]]
      if {$slack < 0} {
        error [format "metal: %s misses by %.1f ps in scene %s, see reports/5_2_detail.%s.rpt" \
          $check [expr {-$slack}] $scene_name [expr {$check eq "setup" ? "setup" : "hold"}]]
      }
    }
  }
}
}
