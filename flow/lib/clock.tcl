# CLOCK LEAVES
# A leaf of the free-running tree is a net at flop clock pins that reaches the clock port through
# buffers alone, with no clock gate on the way.
proc free_running {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [free_running $net]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# TREE ARRIVALS
# Early arrivals, which the session takes at the fast corner.
proc pin_early_arrival {pin} {
  return [get_property $pin arrival_min]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc mean_register_arrival {{root ""}} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && ($root eq "" || [clock_root [$inst findITerm CLK]] eq $root)} {
      set total [expr {$total + [pin_early_arrival [get_pins [$inst getName]/CLK]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The leaf and the nets above it, up to the port or a clock gate, that have the leaf's polarity and
# whose driver lies within reach of a point.
proc tree_path {net x y reach} {
  set path [list $net]
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set upper [net_driver $net]
    if {$upper eq ""} {
      break
    }
    lassign [[$upper getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $reach]} {
      break
    }
    if {!$inverted} {
      lappend path $net
    }
  }
  return $path
}

# MACRO CLOCK LEAD
# The tree builder gives each macro clock pin a leaf buffer of its own, balanced to the registers.
# That buffer is fed instead from the net above its own, or higher, and sized, so that the pin comes
# closest to the target arrival. Each choice is timed in place.
proc lead_macro_clock {iterm masters target reach} {
  set db [ord::get_db]
  set buffer [[net_driver [$iterm getNet]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "[[$iterm getInst] getName] has no leaf buffer of its own"
  }
  lassign [$buffer getLocation] x y
  set probe [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best ""
  foreach candidate [tree_path [[$buffer findITerm A] getNet] $x $y $reach] {
    [$buffer findITerm A] connect $candidate
    foreach master $masters {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([pin_early_arrival $probe] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $candidate $master]
        set best_error $error
      }
    }
  }
  lassign $best candidate master
  [$buffer findITerm A] connect $candidate
  $buffer swapMaster [$db findMaster $master]
  return $best
}

# PARTITION CLOCK PINS
# A partition's timing view gives its insertion delay as the range of its clock tree paths against
# the slew at its clock pin. The middle of that range, at the pin's slew, stands for its registers.
proc view_table {text type} {
  set start [string first "timing_type : $type;" $text]
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc table_value {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set early [table_value [view_table $text min_clock_tree_path] $slew]
  set late [table_value [view_table $text max_clock_tree_path] $slew]
  return [expr {($early + $late) / 2.0}]
}

# Buffers go in front of a partition's clock pin, one at a time, as long as each brings its
# registers closer to the target arrival.
proc delay_partition_clock {inst pin lib_file cell target} {
  set name [$inst getName]
  set probe [get_pins $name/$pin]
  set count 0
  while {1} {
    set arrival [expr {[pin_early_arrival $probe] + [view_insertion $lib_file [get_property $probe slew_min]]}]
    set gap [expr {$target - $arrival}]
    if {$gap <= 0} {
      break
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $probe] -buffer_name clkdelay_$name \
      -net_name clkdelay_$name]
    estimate_parasitics -placement
    set after [expr {[pin_early_arrival $probe] + [view_insertion $lib_file [get_property $probe slew_min]]}]
    if {abs($target - $after) >= $gap} {
      set added [[ord::get_db_block] findInst [get_full_name $buffer]]
      set output [[$added findITerm Y] getNet]
      [$inst findITerm $pin] connect [[$added findITerm A] getNet]
      odb::dbInst_destroy $added
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    incr count
  }
  return [list $count $arrival]
}
