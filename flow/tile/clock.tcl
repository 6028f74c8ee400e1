source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage place/3_4_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops.
# Their clock pins come off the clock here and join the nearest leaf of the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster

set leaves [clock_leaves]
foreach iterm $sram_pins {
  set pin [$iterm getBBox]
  $iterm connect [nearest_leaf $leaves [$pin xMin] [$pin yMin]]
}

# REPAIR
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts/4_cts
report_stage 4_cts
report_clock_skew > $::env(LEVEL_DIR)/reports/4_cts.skew.rpt
