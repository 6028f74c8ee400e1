source flow/lib/design.tcl

read_libraries
read_db $::env(LEVEL_DIR)/$::env(NETLIST_STAGE).odb

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
