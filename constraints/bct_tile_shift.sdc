# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# CASE ANALYSIS
# Shift mode holds scan_en high, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written with ::timing_view set to 1 and no driving cell, because the view would
# otherwise count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# PARTITION PORTS
set inputs [delete_from_list [all_inputs] [get_ports {clk_core scan_en}]]
set_input_delay {*}$core_clock -max 5000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 5000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
