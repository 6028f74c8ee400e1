read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, SRAMs and pins only: the power grid would hide the placement.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/* true} \
  $::env(PICTURE)
