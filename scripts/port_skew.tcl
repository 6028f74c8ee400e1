set ::flat_load_only 1
source scripts/flat_timing.tcl

set limit $::env(PORT_SKEW_LIMIT)
set corner $::env(FLAT_CORNER)

# Clock pin of a flop or clock gate, and the arrival there midway between early and late.
proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc inside {instance partition} {
  string match $partition/* [get_full_name $instance]
}

# Flops that a port pin reaches through logic, on one side of the boundary. Clock gates are set
# apart: they sit at the root of their branch, so they lead their flops by design, and flat timing
# judges their enable paths.
proc registers {pins partition want_inside} {
  set found {}
  foreach pin $pins {
    set instance [get_property $pin instance]
    if {$instance eq "" || [get_full_name $instance] eq ""} {
      continue
    }
    if {[inside $instance $partition] != $want_inside} {
      continue
    }
    set clock [clock_pin $instance]
    if {$clock eq ""} {
      continue
    }
    set kind [expr {[get_property $clock is_register_clock] ? "flop" : "gate"}]
    dict set found [get_full_name $clock] [list $clock $kind]
  }
  return [dict values $found]
}

# PAIRS
# An input port pairs the top's launching registers with the partition's first registers, and an
# output port the partition's last registers with the capturing registers outside. Ports that
# reach no register on one side, such as the scan chains passed straight to the top's ports, have
# no pair.
set rows {}
set unpaired {}
foreach partition $::env(FLAT_PARTITIONS) {
  foreach pin [get_pins $partition/*] {
    set name [get_property $pin name]
    if {$name in {clk_core scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set launch [registers [get_fanin -to $pin -startpoints_only] $partition 0]
      set capture [registers [get_fanout -from $pin -endpoints_only] $partition 1]
    } else {
      set launch [registers [get_fanin -to $pin -startpoints_only] $partition 1]
      set capture [registers [get_fanout -from $pin -endpoints_only] $partition 0]
    }
    if {![llength $launch] || ![llength $capture]} {
      lappend unpaired [get_full_name $pin]
      continue
    }
    foreach launch_entry $launch {
      foreach capture_entry $capture {
        lassign $launch_entry from from_kind
        lassign $capture_entry to to_kind
        set kind [expr {$from_kind eq "flop" && $to_kind eq "flop" ? "flop" : "gate"}]
        set from_time [clock_arrival $from]
        set to_time [clock_arrival $to]
        lappend rows [list [get_full_name $pin] [get_full_name $from] [get_full_name $to] \
          $from_time $to_time [expr {$to_time - $from_time}] $kind]
      }
    }
  }
}

# REPORT
# Capture minus launch, so a positive difference helps setup and a negative one helps hold. Either
# sign eats the margin between the levels' trees.
set folder $::env(FLAT_DIR)
file mkdir $folder
set table [open $folder/port_skew_pairs.txt w]
puts $table [format "%-40s %-4s %9s %9s %9s  %s -> %s" port kind launch_ps capture_ps skew_ps launch capture]
foreach row [lsort -index 0 $rows] {
  lassign $row port from to from_time to_time skew kind
  puts $table [format "%-40s %-4s %9.1f %9.1f %9.1f  %s -> %s" $port $kind $from_time $to_time $skew $from $to]
}
foreach port $unpaired {
  puts $table [format "%-40s none" $port]
}
close $table

# Worst pair of each kind, and the flop pairs over the limit, largest first.
set worst [dict create flop {} gate {}]
set over {}
foreach row $rows {
  set kind [lindex $row 6]
  set size [expr {abs([lindex $row 5])}]
  if {![llength [dict get $worst $kind]] || $size > abs([lindex [dict get $worst $kind] 5])} {
    dict set worst $kind $row
  }
  if {$kind eq "flop" && $size > $limit} {
    lappend over [list {*}$row $size]
  }
}
set over [lsort -real -decreasing -index 7 $over]

set summary [open $::env(PORT_SKEW_REPORT) w]
puts $summary [format "%-22s %s" corner $corner]
puts $summary [format "%-22s %s" top_stage $::env(FLAT_TOP_STAGE)]
puts $summary [format "%-22s %s" top_parasitics $::env(FLAT_TOP_SPEF)]
puts $summary [format "%-22s %.1f" limit_ps $limit]
puts $summary [format "%-22s %d" flop_pairs [llength [lsearch -all -index 6 $rows flop]]]
puts $summary [format "%-22s %d" gate_pairs [llength [lsearch -all -index 6 $rows gate]]]
puts $summary [format "%-22s %d" unpaired_ports [llength $unpaired]]
foreach partition $::env(FLAT_PARTITIONS) {
  set skews {}
  foreach row $rows {
    if {[string match $partition/* [lindex $row 0]] && [lindex $row 6] eq "flop"} {
      lappend skews [lindex $row 5]
    }
  }
  if {[llength $skews]} {
    puts $summary [format "%-22s %.1f to %.1f" ${partition}_skew_ps [tcl::mathfunc::min {*}$skews] \
      [tcl::mathfunc::max {*}$skews]]
  }
}
dict for {kind row} $worst {
  if {[llength $row]} {
    lassign $row port from to from_time to_time skew
    puts $summary [format "%-22s %.1f  %s -> %s" worst_${kind}_skew_ps $skew $from $to]
  }
}
puts $summary [format "%-22s %d" over_limit [llength $over]]
foreach row [lrange $over 0 9] {
  lassign $row port from to from_time to_time skew
  puts $summary [format "  %-38s %8.1f  %s -> %s" $port $skew $from $to]
}
puts $summary [format "%-22s %s" result [expr {[llength $over] ? "FAIL" : "PASS"}]]
close $summary
puts "port skew $corner: [llength $over] flop pairs over $limit ps"
exit [expr {[llength $over] ? 1 : 0}]
