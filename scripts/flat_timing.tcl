# ESTIMATED TOP WIRES
# A placed top has no extraction yet, so its wires are estimated from the placement in a session of
# their own and written as parasitics that the flat session reads like an extracted file.
if {[info exists ::env(FLAT_ESTIMATE_STAGE)]} {
  source flow/lib/design.tcl
  read_libraries
  read_db $::env(LEVEL_DIR)/$::env(FLAT_ESTIMATE_STAGE).odb
  read_wire_values
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_OUT)
  exit
}

# LIBRARIES
# Cells and SRAMs of one corner only, and no partition views, so that every partition links from
# its own netlist.
set started [clock seconds]
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
foreach netlist $::env(FLAT_PARTITION_NETLISTS) {
  read_verilog $netlist
}
link_design bct

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
  read_spef -path $instance $spef
}

# CONSTRAINTS
# The top's own file. Its SRAM derate applies here, because the tiles' macros are read flat.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set loaded [expr {[clock seconds] - $started}]

# A sourcing script that needs only the linked design stops here.
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# PARTITION BOUNDARY
set partitions $::env(FLAT_PARTITIONS)
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ne "clk_core"} {
      lappend boundary $pin
    }
  }
}

# FIGURES
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set folder $::env(FLAT_DIR)
file mkdir $folder
set figures {}
foreach {check side} {setup max hold min} {
  dict set figures ${check}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set figures ${check}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
  if {[llength $crossing]} {
    dict set figures ${check}_crossing_wns_ps [get_property [lindex $crossing 0] slack]
  } else {
    dict set figures ${check}_crossing_wns_ps none
  }
}

# INSIDE THE PARTITIONS
# Paths that start and end in one partition, to set beside the partition's own figures.
foreach instance $partitions {
  set cells [get_cells $instance/*]
  foreach {check side} {setup max hold min} {
    set inside [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1]
    if {[llength $inside]} {
      dict set figures ${check}_wns_${instance}_ps [get_property [lindex $inside 0] slack]
    }
  }
}

# REPORTS
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $folder/$check.rpt
  report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $folder/${check}_crossing.rpt
}
report_clock_latency -digits 1 > $folder/clock.rpt

set summary [open $::env(FLAT_REPORT) w]
puts $summary [format "%-26s %s" corner $corner]
puts $summary [format "%-26s %s" mode $mode]
puts $summary [format "%-26s %s" top_stage $::env(FLAT_TOP_STAGE)]
puts $summary [format "%-26s %s" top_parasitics $::env(FLAT_TOP_SPEF)]
puts $summary [format "%-26s %d" leaf_cells [sta::network_leaf_instance_count]]
dict for {name value} $figures {
  if {[string is double -strict $value]} {
    set value [format %.1f $value]
  }
  puts $summary [format "%-26s %s" $name $value]
}
puts $summary [format "%-26s %d" load_s $loaded]
puts $summary [format "%-26s %d" total_s [expr {[clock seconds] - $started}]]

# VERDICT
set failed {}
foreach check {setup hold} {
  if {[dict get $figures ${check}_wns_ps] < 0} {
    lappend failed $check
  }
}
puts $summary [format "%-26s %s" result [expr {[llength $failed] ? "FAIL $failed" : "PASS"}]]
close $summary
puts "flat timing $corner $mode: [expr {[llength $failed] ? "FAIL ($failed)" : "PASS"}]"
exit [expr {[llength $failed] ? 1 : 0}]
