source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

# FROZEN TILE
# The final database of the base, timed in both corners and modes as the flow's routed stages are.
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE)
read_sdc -mode func $::env(SDC)
read_wire_values
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIBS)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIBS)
set_scene slow
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# Every placed cell is locked, so that legalization moves only what the patch adds.
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}

global_route -start_incremental

# PATCH
# Each line of the patch is a Tcl list: a new cell or net, a pin moved to a net, a new register with
# the register whose clock it shares, or a cell left dead by the change.
set touched [dict create]
set added {}
set new_flops [dict create]
set removed 0
set file [open $::env(ECO_PATCH)]
set lines [split [string trim [read $file]] "\n"]
close $file

foreach line $lines {
  set args [lassign $line kind]
  switch $kind {
    cell {
      lassign $args name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    net {
      dict set touched [odb::dbNet_create $block [lindex $args 0]] 1
    }
    connect {
      lassign $args name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
        $iterm disconnect
      }
      set net [$block findNet $net_name]
      $iterm connect $net
      dict set touched $net 1
    }
    clock {
      lassign $args name reference
      dict set new_flops $name $reference
    }
    remove {
      set inst [$block findInst [lindex $args 0]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [$iterm getNet] 1
        }
      }
      set frozen [lsearch -all -inline -not -exact $frozen $inst]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Nets that lost their last pin go with their cells.
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# PLACEMENT
# Each new cell starts at the mean of the pins that drive its inputs and read its outputs, in passes,
# so that a cell that joins only other new cells follows them, and is then held inside the accumulate
# channel.
set halo [ord::microns_to_dbu $macro_halo]
set channels {}
foreach bank {0 1 2 3} {
  set west [[[$block findInst u_bank${bank}_a.u_macro] getBBox] xMax]
  set east [[[$block findInst u_bank${bank}_b.u_macro] getBBox] xMin]
  set top [[[$block findInst u_bank${bank}_a.u_macro] getBBox] yMax]
  lappend channels [list [expr {$west + $halo}] [expr {$east - $halo}] $top]
}

set unplaced $added
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]
            || [[$other getInst] getPlacementStatus] ni {LOCKED PLACED FIRM}} {
          continue
        }
        set box [$other getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set best ""
    foreach channel $channels {
      lassign $channel west east top
      set clamped [list [expr {min(max($x, $west), $east - [[$inst getMaster] getWidth])}] [expr {min($y, $top)}]]
      set distance [expr {abs([lindex $clamped 0] - $x) + abs([lindex $clamped 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $clamped
        set best_distance $distance
      }
    }
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
  }
  set unplaced $waiting
}

# NEW FLOPS
# They take their scan twins and join the clock leaf nearest to them among the leaves of their own
# clock gate, because the registers beside them are clocked only while the unit works. They share
# the scan enable net of the register that they follow and go into the nearest chain.
scan_replace $scan_enable
set chain_file $::env(LEVEL_DIR)/place/scan_chains.txt
file mkdir [file dirname $chain_file]
file copy -force $::env(ECO_CHAINS) $chain_file

proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_flops [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend leaves [clock_gate [$inst findITerm CLK]] [list [[$inst findITerm CLK] getNet] $x $y]
  }
}

dict for {name reference} $new_flops {
  set inst [$block findInst $name]
  set twin [$block findInst $reference]
  lassign [$inst getLocation] x y
  set leaf [nearest_leaf [dict get $leaves [clock_gate [$twin findITerm CLK]]] $x $y]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$twin findITerm SE] getNet]
  scan_splice $inst scan_out $chain_file
  foreach pin {CLK SE SI QN} {
    dict set touched [[$inst findITerm $pin] getNet] 1
  }
  puts "eco: $name on [$leaf getName], chain after its nearest flop"
}

# The splice reads the chain list as Tcl lists, which takes the escapes out of the names that it
# writes back, so the list is written once more with the database's own names.
set names [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
}
set file [open $chain_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set file [open $chain_file w]
puts $file [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain order domain name
  puts $file [format "%-6d %-6d %-8s %s" $chain $order $domain [dict get $names [string map {\\ {}} $name]]]
}
close $file

global_connect
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Every net whose pins changed loses its wires and is routed again, the rest keep theirs.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_eco
report_corners 5_1_eco

set reports $::env(LEVEL_DIR)/reports
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
detailed_route -output_drc $reports/5_2_detail.drc.rpt -verbose 1

# ANTENNAS
# Rerouted nets can break the ratios again, so each repair is routed and checked once more.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/5_2_detail.antenna.rpt] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_detail.drc.rpt -verbose 1
}

# TIMING REPAIR
# Setup only, and only where the extracted layout comes within the margin of a miss. Every cell of
# the base is then kept by dont_touch and locked in place, so that only the new cells are sized,
# buffered or moved. The margin is the base's, for the same reading of the sign-off.
set setup_margin 5                             ;# ps
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(LEVEL_DIR)/route/5_2_detail.spef
read_spef $::env(LEVEL_DIR)/route/5_2_detail.spef
set worst [dict create]
foreach scene_name {slow fast slow_shift fast_shift} {
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene_name] $side]
    if {![dict exists $worst $side] || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
}
puts [format "eco: routed setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [dict get $worst max]] \
  [sta::time_sta_ui [dict get $worst min]]]
if {[sta::time_sta_ui [dict get $worst max]] < $setup_margin} {
  # The spares keep the dont_touch that they already have.
  set held {}
  foreach inst $frozen {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    $inst setPlacementStatus LOCKED
  }
  repair_extracted_setup $setup_margin $extraction_rules $reports/5_2_detail.drc.rpt
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $frozen {
    $inst setPlacementStatus PLACED
  }
}
set markers [finish_routes]

save_stage route/5_2_detail

# HOLD CHECK
# The stage repairs no hold. Hold repair would pad the base's narrow hold ends and move frozen
# cells, and a margin set below zero to keep it away would only hide the choice, so a hold miss at
# the fast corner in either mode stops the stage instead. The check extracts the saved layout
# again, after the router's last mends, because extraction drops the router's patches from the
# database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(LEVEL_DIR)/route/5_2_detail.spef
read_spef $::env(LEVEL_DIR)/route/5_2_detail.spef
report_stage 5_2_detail
report_corners 5_2_detail
set report [open $reports/5_2_detail.txt a]
puts $report [format "%-22s %d" router_markers $markers]
close $report

set misses {}
foreach scene_name {fast fast_shift} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene_name] min]]
  puts [format "eco: hold %.1f ps in %s" $slack $scene_name]
  if {$slack < 0} {
    lappend misses $scene_name
  }
}
if {[llength $misses] > 0} {
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
  error "eco: hold fails in [join $misses {, }] after the stage, which repairs no hold"
}
