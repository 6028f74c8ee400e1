source flow/lib/design.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage place/3_3_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# The legalizer takes a partial blockage for a full one and would empty the accumulate channels.
# Global placement has already held their density, so these blockages go first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place/3_4_detail
report_stage 3_4_detail 1
