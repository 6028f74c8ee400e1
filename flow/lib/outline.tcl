# CELL AREA AFTER SCAN
# Flops are counted at the area of their scan twins, which replace them after the floorplan, so that
# scan does not raise the utilization that the outline is sized for. Blocks are counted apart.
proc scan_cell_area {} {
  set db [ord::get_db]
  set logic 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
      set master [$db findMaster SDFHx${drive}_$flavor]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set logic [expr {$logic + $area}]
    }
  }
  return [list $logic $blocks]
}

proc site_size {site} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findSite $site]
    if {$master ne "NULL"} {
      return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    }
  }
  error "no site $site"
}

proc write_outline_report {figures} {
  file mkdir $::env(LEVEL_DIR)/reports
  set report [open $::env(LEVEL_DIR)/reports/outline.txt w]
  foreach {name value} $figures {
    puts $report [format "%-22s %s" $name $value]
  }
  close $report
}
