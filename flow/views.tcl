source $::env(LEVEL_FLOW)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set stage $::env(LEVEL_DIR)/$::env(VIEW_STAGE)
read_db $stage.odb
file mkdir $::env(VIEW_DIR)

# ABSTRACT
# Every layer that the partition uses is closed over its whole area, so the top routes across it
# only above its top signal layer. Pins and supply pins stay open.
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  exit
}

# TIMING VIEW
# The partition's SDC leaves out its driving cells for a view, because the view would otherwise
# count the clock port's driver into every arc. A routed partition is timed on its own tree and
# extracted wires, so that the view carries its clock insertion delay.
set ::timing_view 1
set routed [file exists $stage.spef]
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  read_spef $stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design \
  $::env(VIEW_DIR)/${design}_$::env(VIEW).lib
