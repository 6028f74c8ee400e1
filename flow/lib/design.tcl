# LIBRARIES
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
}

# TIMING SETUP
# The platform's clock wire value (51 ohm/um) is far above M5's, on which the tree will be built.
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the
# extraction rules' values.
proc read_timing {} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# STAGES
proc open_stage {name} {
  read_libraries
  read_db $::env(LEVEL_DIR)/$name.odb
  read_timing
}

proc save_stage {name} {
  set path $::env(LEVEL_DIR)/$name
  file mkdir [file dirname $path]
  write_db $path.odb
  write_def $path.def
}
