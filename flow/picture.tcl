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

# The spare cells are highlighted in magenta, so that their pattern shows over the logic. Highlights
# need the viewer, which runs here without a window and closes once the picture is saved.
set image [list save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE)]
gui::show "select -type Inst -name spare_* -highlight 3\n$image" false
