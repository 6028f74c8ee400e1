# CLOCKS
create_clock -name clk_core -period 740.7 [get_ports clk_core]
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

# CASE ANALYSIS
# Functional mode holds scan_en low, which also keeps every clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay {*}$core_clock -max 555.5 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 555.5 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# EXCEPTIONS
# The chains are stitched after the first placement. Until then the scan ports connect to nothing
# and the two false paths below are left out, because they would match no path.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {

  # With scan_en low, scan_in reaches only deselected scan inputs, so it carries no data in this mode.
  set_false_path -from [get_ports scan_in*]

  # Nothing samples scan_out in functional mode. The shift mode times both scan ports.
  set_false_path -to [get_ports scan_out*]
}
