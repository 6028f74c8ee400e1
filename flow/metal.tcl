source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# SETTINGS
# A spare further than this outside the box of the pins that its gate joins is taken as too far for
# timing. Inside the box it adds no wire that the gate's own pins don't need.
set spare_reach 50.0
set spare_prefix spare_

proc spare_twin {master} {
  return [regsub {^DFFHQNx} $master SDFHx]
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
  # Nearest first: of all new cells whose nets reach a placed pin, the one with the closest free
  # spare of its master takes it, by the sum of the distances to those pins, and the rest are weighed
  # again, so that a cell which joins only new cells follows them. A new register that joins no placed
  # pin yet takes the place of the register whose clock it shares.
  proc cell_points {name} {
    upvar block block registers registers connections connections members members chosen chosen cells cells
    set points {}
    foreach connection $connections {
      lassign $connection cell pin net
      if {$cell ne $name} {
        continue
      }
      set existing [$block findNet $net]
      if {$existing ne "NULL"} {
        set driver [net_driver $existing]
        if {$driver ne ""} {
          lappend points [location [$driver getInst]]
        }
      }
      foreach member [dict get $members $net] {
        lassign $member other
        if {$other eq $name} {
          continue
        } elseif {[dict exists $chosen $other]} {
          lappend points [location [dict get $chosen $other]]
        } elseif {![dict exists $cells $other]} {
          lappend points [location [$block findInst $other]]
        }
      }
    }
    if {[llength $points] == 0 && [dict exists $registers $name]} {
      lappend points [location [$block findInst [dict get $registers $name]]]
    }
    return $points
  }

  set chosen [dict create]
  set report [open $reports/metal_spares.txt w]
  puts $report [format "%-36s %-24s %-28s %-12s %s" cell master spare distance_um wire_um]
  set waiting [dict keys $cells]
  while {[llength $waiting] > 0} {
    set best ""
    foreach name $waiting {
      set points [cell_points $name]
      if {[llength $points] == 0} {
        continue
      }
      set master [spare_twin [dict get $cells $name]]
      if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "metal: no free spare $master is left for $name"
      }
      foreach spare [dict get $free $master] {
        lassign [location $spare] spare_x spare_y
        set cost 0
        foreach point $points {
          incr cost [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best [list $name $spare $points]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "metal: [llength $waiting] new cells reach no placed pin"
    }
    lassign $best name spare points
    set master [[$spare getMaster] getName]
    lassign [location $spare] spare_x spare_y
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set outside_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $spare_x, $spare_x - [tcl::mathfunc::max {*}$xs])}]
    set outside_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $spare_y, $spare_y - [tcl::mathfunc::max {*}$ys])}]
    set distance_um [ord::dbu_to_microns [expr {$outside_x + $outside_y}]]
    if {$distance_um > $spare_reach} {
      error [format "metal: the nearest free spare %s for %s, %s, lies %.1f um outside the box of its pins, beyond the reach of %.1f um" \
        $master $name [$spare getName] $distance_um $spare_reach]
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    dict set chosen $name $spare
    set waiting [lsearch -all -inline -not -exact $waiting $name]
    puts $report [format "%-36s %-24s %-28s %-12.1f %.1f" $name $master [$spare getName] $distance_um \
      [ord::dbu_to_microns $best_cost]]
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
    if {[dict exists $chosen $name] && [[[dict get $chosen $name] findITerm $pin] isOutputSignal]} {
      set own [[[dict get $chosen $name] findITerm $pin] getNet]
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
    set inst [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : [$block findInst $name]}]
    set iterm [$inst findITerm $pin]
    set net [expr {[dict exists $nets $net_name] ? [dict get $nets $net_name] : [$block findNet $net_name]}]
    if {$net eq "NULL"} {
      error "metal: the base has no net $net_name"
    }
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

  # REPEATERS
  # A net that a new cell drives over more than repeater_span, from its driver to its furthest load,
  # is split by free spares along that run, so that no x1 cell drives the whole length. The last
  # stage's own net is weighed again in turn.
  set repeater_span 80.0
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

    # A spare buffer near the middle of the run, or else a pair of spare inverters near its thirds.
    set stages {}
    set buffer [nearest_free $free BUF* [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}] \
      [expr {$far / 4}]]
    if {$buffer ne ""} {
      set stages [list $buffer]
    } else {
      set first [nearest_free $free INV* [expr {(2 * $driver_x + $far_x) / 3}] [expr {(2 * $driver_y + $far_y) / 3}] \
        [expr {$far / 6}]]
      if {$first ne ""} {
        set master [[$first getMaster] getName]
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $first]
        set second [nearest_free $free INV* [expr {($driver_x + 2 * $far_x) / 3}] [expr {($driver_y + 2 * $far_y) / 3}] \
          [expr {$far / 6}]]
        dict lappend free $master $first
        if {$second ne ""} {
          set stages [list $first $second]
        }
      }
    }
    if {[llength $stages] == 0} {
      puts [format "metal: no free spare buffer or inverter pair lies along %s, which runs %.1f um" [$net getName] \
        [ord::dbu_to_microns $far]]
      continue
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
    lappend long $repeated
    incr repeaters [llength $stages]
  }
  close $report
  puts "metal: $repeaters repeaters on spare buffers and inverters"

  dict for {name spare} $chosen {
    if {![string match SDFH* [[$spare getMaster] getName]]} {
      $spare setDoNotTouch 1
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
}

load {
  # ROUTED DATABASE
  # The patched layout with the routed wiring of the changed nets, read back from the spliced DEF.
  set ::clock_tree_built 1
  read_corner_libraries
  read_def $::env(LEVEL_DIR)/route/5_2_detail.def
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
  write_db $::env(LEVEL_DIR)/route/5_2_detail.odb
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
