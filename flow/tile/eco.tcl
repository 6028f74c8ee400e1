source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source $::env(LEVEL_FLOW)/setup.tcl

open_stage $::env(ECO_BASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# FROZEN DESIGN
# Every placed cell is locked, so that legalization moves only what the patch adds.
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
set leaves [clock_leaves]

# PATCH
# The patch places each new cell beside the logic it joins, and legalization then only moves it onto
# a free site.
source $::env(ECO_PATCH)

# NEW FLOPS
# They take their scan twins, the nearest free-running clock leaf and a place in the nearest chain.
scan_replace $scan_enable
file mkdir $::env(LEVEL_DIR)/eco
set chain_file $::env(LEVEL_DIR)/eco/scan_chains.txt
file copy -force $::env(LEVEL_DIR)/place/scan_chains.txt $chain_file

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  lassign [$inst getLocation] x y
  [$inst findITerm CLK] connect [nearest_leaf $leaves $x $y]
  scan_splice $inst scan_out $chain_file
}
detailed_placement

foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
save_stage eco/5_eco
report_stage 5_eco
