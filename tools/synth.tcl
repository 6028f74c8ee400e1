set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
# The sign-off's RTL check pairs registers by name, so none may be merged or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# Clock gates are instantiated cells, and one whose enable is constant would otherwise be removed.
set clock_gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/timing.txt
report_checks -path_count 20 -group_path_count 5 >> $out/timing.txt
report_cell_usage -flat > $out/cell_usage.txt

set cells [get_cells *]
set total [llength $cells]
set counts [dict create buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  if {[string match DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L  { dict incr counts lvt }
    *_ASAP7_75t_R  { dict incr counts rvt }
  }
}
set report [open $out/cells.txt w]
puts $report [format "%-12s %s" level $top]
puts $report [format "%-12s %d" cells $total]
dict for {name value} $counts {
  puts $report [format "%-12s %d" $name $value]
}
set logic [expr {$total - [dict get $counts macros]}]
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, $logic)}]]
puts $report [format "%-12s %.2f" area_um2 $area]
close $report
