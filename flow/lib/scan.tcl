# SCAN REPLACEMENT
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold. Both have QN only, so the function keeps
# its polarity. The instance is built anew under its old name, because the masters' pin counts differ.
proc scan_replace {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# CLOCK DOMAIN
# The root of a clock pin, traced back through clock gates, buffers and inverters to a port.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
}

# CHAIN STITCHING
# Flops are split into chains by clock domain, then into vertical strips of equal count, and ordered
# in a serpentine within each strip, so that the scan wires stay short.
proc scan_stitch {chains scan_in scan_out max_flops not_last chain_file} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
  }

  # One chain at least for each domain, the rest split by flop count.
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  set shares [dict create]
  set roots [lsort [dict keys $domains]]
  foreach root $roots {
    set share [expr {max(1, int(round(double($chains) * [llength [dict get $domains $root]] / $total)))}]
    dict set shares $root $share
  }
  set assigned [tcl::mathop::+ {*}[dict values $shares]]
  if {$assigned != $chains} {
    set largest [lindex [lsort -command [list compare_domain_size $domains] $roots] end]
    dict incr shares $largest [expr {$chains - $assigned}]
  }

  set report [open $chain_file w]
  puts $report [format "%-6s %-6s %-8s %s" chain order domain instance]
  set chain 0
  foreach root $roots {
    set flops [lsort -integer -index 1 [dict get $domains $root]]
    set count [dict get $shares $root]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
      set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
      set ordered [serpentine $members]
      if {[llength $ordered] > $max_flops} {
        puts "Warning: scan chain $chain has [llength $ordered] flops, above $max_flops"
      }
      set ordered [keep_off_end $ordered $not_last]
      stitch_chain $block $ordered "$scan_in\[$chain\]" "$scan_out\[$chain\]"
      set order 0
      foreach inst $ordered {
        puts $report [format "%-6d %-6d %-8s %s" $chain $order $root [$inst getName]]
        incr order
      }
      incr chain
    }
  }
  close $report
  return $chain
}

proc compare_domain_size {domains a b} {
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}

# Rows of about 10 um, taken west to east and east to west in turn.
proc serpentine {members} {
  set band [ord::microns_to_dbu 10.0]
  set rows [dict create]
  foreach member $members {
    lassign $member inst x y
    dict lappend rows [expr {$y / $band}] [list $inst $x]
  }
  set ordered {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {$flip} {
      set line [lreverse $line]
    }
    foreach entry $line {
      lappend ordered [lindex $entry 0]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# A synchronizer's first stage may not end a chain: swap it with a flop further up.
proc keep_off_end {ordered patterns} {
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $ordered $index] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $ordered
  }
  set keep [lindex $ordered $index]
  set ordered [lreplace $ordered $index $index]
  return [linsert $ordered end $keep]
}

proc stitch_chain {block ordered scan_in scan_out} {
  set in_port [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  set source [$in_port getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $source
    }
  }

  # The RTL ties the scan output low. Its port buffer, if any, is kept and fed from the last flop,
  # and the tie cell goes once nothing reads it.
  set old [$out_port getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input connect $source
    remove_unread_tie $tie_net
    return
  }
  $out_port disconnect
  if {$driver ne ""} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $old
  $out_port connect $source
}

proc remove_unread_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# CHAIN SPLICING
# A flop added after stitching goes into the chain of its nearest scan flop, right behind it, and the
# chain list is written again with the new order.
proc scan_splice {inst scan_out chain_file} {
  set block [ord::get_db_block]
  set lines [split [string trim [read [set file [open $chain_file]]]] "\n"]
  close $file
  set header [lindex $lines 0]
  set entries {}
  foreach line [lrange $lines 1 end] {
    lappend entries $line
  }

  lassign [$inst getLocation] x y
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    lassign $entry chain order domain name
    set member [$block findInst $name]
    lassign [$member getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $entries $best] chain order domain name
  set before [$block findInst $name]

  # The next link reads the flop before; it reads the new one instead.
  set link [[$before findITerm QN] getNet]
  set output [$inst findITerm QN]
  set own [$output getNet]
  if {$own eq "NULL"} {
    set own [odb::dbNet_create $block "scan_[$inst getName]"]
    $output connect $own
  }
  set next [lindex $entries [expr {$best + 1}]]
  if {$next ne "" && [lindex $next 0] == $chain} {
    [[$block findInst [lindex $next 3]] findITerm SI] connect $own
  } else {
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [[$iterm getInst] findITerm A] connect $own
      }
    }
    if {$port_net eq $link} {
      $port disconnect
      $port connect $own
    }
  }
  [$inst findITerm SI] connect $link

  set entries [linsert $entries [expr {$best + 1}] [list $chain 0 $domain [$inst getName]]]
  set file [open $chain_file w]
  puts $file $header
  set position 0
  set previous -1
  foreach entry $entries {
    lassign $entry chain order domain name
    if {$chain != $previous} {
      set position 0
      set previous $chain
    }
    puts $file [format "%-6d %-6d %-8s %s" $chain $position $domain $name]
    incr position
  }
  close $file
}
