read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, SRAMs and pins only: the power grid would hide the placement. A routed level shows its
# signal wires too, still without the supply nets.
set options [list {Misc/Instances/* true}]
if {[info exists ::env(PICTURE_ROUTES)]} {
  lappend options {Nets/Power false} {Nets/Ground false}
} else {
  lappend options {Layers/* false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE)
