source $::env(LEVEL_FLOW)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set stage $::env(LEVEL_DIR)/$::env(VIEW_STAGE)
read_db $stage.odb
set block [ord::get_db_block]
file mkdir $::env(VIEW_DIR)

# ABSTRACT
# Every layer that the level uses is closed over its outline, so the chip routes across it only above
# its top signal layer. The closed layer also covers the signal pins, and the router then reaches
# them only from above, through the obstruction of the next layer. Each signal pin therefore gets a
# window through the obstruction of its own layer, from its inner end out past the outline edge
# that it sits on. The window keeps the wide-metal spacing on both sides, because the router takes
# the obstruction for wide metal. Supply pins get no window, since the chip reaches them from above.
set window_spacing 0.072
set window_beyond 1.0

proc cut_rect {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $rect
      continue
    }
    if {$cy0 > $y0} {
      lappend kept [list $x0 $y0 $x1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend kept [list $x0 $cy1 $x1 $y1]
    }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} {
      lappend kept [list $x0 $low $cx0 $high]
    }
    if {$cx1 < $x1} {
      lappend kept [list $cx1 $low $x1 $high]
    }
  }
  return $kept
}

# OUTLINE
# The die area as edges {x0 y0 x1 y1} in microns, and the parts of its bounding box that lie outside
# it (the top's notch), each reaching past the bounding box where it meets it.
set units [$block getDefUnits]
set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
  lmap value $point { expr {double($value) / $units} }
}]
set outline_edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lappend outline_edges [concat $start $end]
}
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $units}]
set die_y0 [expr {double([$die yMin]) / $units}]
set die_x1 [expr {double([$die xMax]) / $units}]
set die_y1 [expr {double([$die yMax]) / $units}]

set outline_gaps {}
set levels [lsort -real -unique [lmap corner $corners { lindex $corner 1 }]]
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2}]
  set crossings {}
  foreach edge $outline_edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  set free $die_x0
  foreach {enter leave} [lsort -real $crossings] {
    if {$enter > $free} {
      lappend outline_gaps [list $free $low $enter $high]
    }
    set free $leave
  }
  if {$free < $die_x1} {
    lappend outline_gaps [list $free $low $die_x1 $high]
  }
}
set outline_gaps [lmap gap $outline_gaps {
  lassign $gap x0 y0 x1 y1
  list [expr {$x0 == $die_x0 ? $x0 - $window_beyond : $x0}] [expr {$y0 == $die_y0 ? $y0 - $window_beyond : $y0}] \
    [expr {$x1 == $die_x1 ? $x1 + $window_beyond : $x1}] [expr {$y1 == $die_y1 ? $y1 + $window_beyond : $y1}]
}]

proc pin_window {pin} {
  lassign $pin x0 y0 x1 y1
  set space $::window_spacing
  set beyond $::window_beyond
  set nearest ""
  foreach edge $::outline_edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y1 > min($ey0, $ey1) && $y0 < max($ey0, $ey1)} {
      set distance [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
    } elseif {$ey0 == $ey1 && $x1 > min($ex0, $ex1) && $x0 < max($ex0, $ex1)} {
      set distance [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
    } else {
      continue
    }
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $edge
    }
  }
  lassign $side ex0 ey0 ex1 ey1
  if {$ex0 == $ex1 && $x1 <= $ex0} {
    return [list $x0 [expr {$y0 - $space}] [expr {$ex0 + $beyond}] [expr {$y1 + $space}]]
  } elseif {$ex0 == $ex1} {
    return [list [expr {$ex0 - $beyond}] [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]]
  } elseif {$y1 <= $ey0} {
    return [list [expr {$x0 - $space}] $y0 [expr {$x1 + $space}] [expr {$ey0 + $beyond}]]
  }
  return [list [expr {$x0 - $space}] [expr {$ey0 - $beyond}] [expr {$x1 + $space}] $y1]
}

proc open_pin_windows {lef_file} {
  set file [open $lef_file]
  set text [read $file]
  close $file

  set windows [dict create]
  foreach {-> name} [regexp -all -inline {\n  PIN (\S+)\n} $text] {
    set start [string first "\n  PIN $name\n" $text]
    set end [string first "\n  END $name\n" $text $start]
    set body [string range $text $start $end]
    if {[regexp {\n    USE (POWER|GROUND) ;} $body]} {
      continue
    }
    foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
      dict lappend windows $layer [pin_window [list $x0 $y0 $x1 $y1]]
    }
  }

  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  set obstruction ""
  set layer ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      append obstruction "    LAYER $layer ;\n"
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set rects [list [list $x0 $y0 $x1 $y1]]
      if {[dict exists $windows $layer]} {
        foreach window [dict get $windows $layer] {
          set rects [cut_rect $rects $window]
        }
      }
      foreach gap $::outline_gaps {
        set rects [cut_rect $rects $gap]
      }
      foreach rect $rects {
        append obstruction [format "     RECT  %.4f %.4f %.4f %.4f ;\n" {*}$rect]
      }
    }
  }
  set file [open $lef_file w]
  puts -nonewline $file [string range $text 0 $start]
  puts -nonewline $file "  OBS\n$obstruction"
  puts -nonewline $file [string range $text $end+1 end]
  close $file
}

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  open_pin_windows $::env(VIEW_DIR)/$design.lef
  exit
}

# TIMING VIEW
# The partition's SDC leaves out its driving cells for a view, because the view would otherwise
# count the clock port's driver into every arc. A routed partition is timed on its own tree and
# extracted wires, so that the view carries its clock insertion delay.
set ::timing_view 1
set routed [file exists $stage.spef]
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  read_spef $stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design \
  $::env(VIEW_DIR)/${design}_$::env(VIEW).lib
