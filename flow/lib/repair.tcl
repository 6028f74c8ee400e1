# PORT BUFFERS
# Every input port that switches drives a buffer of its own and nothing else, so that its load is the
# buffer's pin alone. Ports that already do so, and the clocks, are left as they are.
proc buffer_bare_inputs {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0 || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer \
      -net_name port_buffer
    incr count
  }
  puts "repair: $count input ports given a buffer of their own"
}

# SCAN ENABLE TREE
# Case analysis holds the scan enable constant in both modes, and the timer then gives its nets no
# slew, while sign-off reads them in full: up to 0.4 ns against the 0.32 ns limit on branches to spare
# flops far from other registers. Its tree is repaired once more with the case analysis lifted, with a
# margin in percent of each slew limit for the extraction to come, and the case analysis is then set
# again as the constraints of both modes give it (0 in func, 1 in shift).
proc repair_enable_tree {port slew_margin} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  set_mode func
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $port]
  set_mode shift
  set_case_analysis 1 [get_ports $port]
  set_mode func
}
