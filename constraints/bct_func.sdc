# CLOCKS
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs sit inside the tiles and appear here only when the tiles are read flat. They have a
# typical view only, so they take twice the derate of the cells.
set srams [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# CASE ANALYSIS
# Functional mode holds scan_en low, which also keeps every clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# EVENT INPUT
set_input_delay {*}$core_clock -max 300 [get_ports {ev_valid ev_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$core_clock -max 300 [get_ports ev_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ev_ready]

# RESULT OUTPUT
set_input_delay {*}$core_clock -max 370 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 370 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data*}]

# REGISTER PORT
set_input_delay {*}$register_clock -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Chain 3 is the top's clk_reg chain. Every other chain, the partitions' included, is on clk_core.
# The shift mode's delays stand here only so that every port is constrained, and the false paths
# below take the scan ports out of this mode.
set core_scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[3]}]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[3]}]]
set_input_delay {*}$core_clock -max 5000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[3]}]

# EXCEPTIONS
set into_core [get_pins {
  u_reg_block.u_request_sync.stage1*/D
  u_reg_block.u_port_sync.stage1*/D
  u_reg_block.capture_write_q*/D
  u_reg_block.capture_address_q*/D
  u_reg_block.capture_wdata_q*/D
}]
set into_register_clock [get_pins {
  u_reg_port.u_acknowledge_sync.stage1*/D
  u_reg_port.reg_rdata_q*/D
}]

# The request, the register port's reset state and the held write flag, address and data cross
# into clk_core. They are bounded to less than one clk_core period instead of being timed between
# the two unrelated clocks.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_reg] -to $into_core

# The request and the reset state pass synchronizers, and the held bits are stable for two clk_core
# cycles before they are captured.
set_false_path -hold -from [get_clocks clk_reg] -to $into_core

# The acknowledge and the read data cross into clk_reg, with the same bound.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to $into_register_clock

# The acknowledge passes a synchronizer and the read data is held until the request falls.
set_false_path -hold -from [get_clocks clk_core] -to $into_register_clock

# Both resets are asserted asynchronously and released through their synchronizers, so the ports
# keep only a bound on the path to the synchronizer flops.
set_max_delay 700 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]

# The synchronizers take care of release, so the reset ports have no removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The chains are stitched after the first placement. Until then the scan ports connect to nothing
# and the two false paths below are left out, because they would match no path.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {

  # With scan_en low, scan_in reaches only deselected scan inputs, so it carries no data in this mode.
  set_false_path -from [get_ports scan_in*]

  # Nothing samples scan_out in functional mode. The shift mode times both scan ports.
  set_false_path -to [get_ports scan_out*]
}
