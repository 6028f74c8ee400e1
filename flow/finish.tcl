source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

set ::clock_tree_built 1
open_corner_stage route/5_2_detail

# FILL
# Filler cells only, because the decap cells have M1 obstructions that the routed M1 wires could touch.
# Each threshold implant has its own fillers.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE AND NETLIST
# They are written before extraction, which drops the router's patches from the database.
save_stage final/6_final
write_verilog -remove_cells $fill_cells $::env(LEVEL_DIR)/final/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final/6_final.spef
read_spef $::env(LEVEL_DIR)/final/6_final.spef
report_stage 6_final
report_corners 6_final
