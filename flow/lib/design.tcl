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
  read_wire_values
}

proc read_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# CORNERS AND MODES
# The stages from the clock tree on time the slow and the fast corner in one session, so that every
# repair sees setup and hold together. The SRAM's typical view serves both corners. The shift mode
# gets scenes of its own, because its scan input paths are false in the functional mode.
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE)
}

proc open_corner_stage {name} {
  read_corner_libraries
  read_db $::env(LEVEL_DIR)/$name.odb
  read_sdc -mode func $::env(SDC)
  read_wire_values
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene slow_shift -mode shift -liberty $::env(SLOW_LIBS)
  define_scene fast_shift -mode shift -liberty $::env(FAST_LIBS)
  set_scene slow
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
