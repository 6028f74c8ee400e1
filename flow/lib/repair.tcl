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
