source $::env(LEVEL_FLOW)/setup.tcl

# LIBRARIES
# Both corners are loaded, so that the port budgets' reference register is the one nearest the
# mean clock arrival at each of them.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# ROUTED LEVEL
set stage $::env(LEVEL_DIR)/final/6_final
read_db $stage.odb
read_spef -corner slow $stage.spef
read_spef -corner fast $stage.spef

# CONSTRAINTS
# The level's constraints are read as the sign-off reads them on the routed level, and written out
# with every object and reference register resolved, so that the file needs no procedure of ours.
# A later revision of a level reads the base revision's hand-off file instead. Its port budgets then
# count from the base's reference register, which every revision keeps because the clock tree and
# the base's registers are frozen, rather than from the register nearest its own mean arrival.
set ::clock_tree_built 1
if {[info exists ::env(BUDGET_SDC)]} {
  read_sdc $::env(BUDGET_SDC)
} else {
  read_sdc $::env(MODE_SDC)
}
write_sdc -no_timestamp $::env(HANDOFF_SDC)
