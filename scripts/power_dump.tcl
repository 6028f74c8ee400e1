# LIBRARIES
# Cells at the slow corner, and the sign-off run's own macro views, which are typical only.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# NETLIST
# The router cannot read the sign-off's database, so the final netlist written beside it is read
# instead. Leakage needs no wires and no activity.
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
set folder $::env(POWER_OUT)
file mkdir $folder

# PINS
set pins [open $folder/pins.tsv w]
puts $pins "instance\tcell\tpin\tdirection\tnet"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net_name -
  } else {
    set net_name [get_full_name $net]
  }
  puts $pins "$name\tPORT\t$name\t[get_property $port direction]\t$net_name"
}
set instances [sta::network_leaf_instances]
foreach inst $instances {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL"} {
      set net_name -
    } else {
      set net_name [get_full_name $net]
    }
    puts $pins "$name\t$cell\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t$net_name"
  }
}
close $pins

# LEAKAGE
set table [open $folder/leakage.tsv w]
puts $table "instance\tcell\tleakage_w"
set scene [sta::cmd_scene]
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} {
    error "no Liberty cell for [get_full_name $inst]"
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t$leakage"
}
close $table
puts "DUMPED [llength $instances] instances"
