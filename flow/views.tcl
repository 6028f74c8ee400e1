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
file mkdir $::env(VIEW_DIR)

# ABSTRACT
# Every layer that the partition uses is closed over its whole area, so the top routes across it
# only above its top signal layer. The closed layer also covers the signal pins, and the router then
# reaches them only from above, through the obstruction of the next layer. Each signal pin therefore
# gets a window through the obstruction of its own layer, from its inner end out past the edge. The
# window keeps the wide-metal spacing on both sides, because the router takes the obstruction for
# wide metal.
set window_spacing 0.072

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

proc pin_window {pin width height} {
  lassign $pin x0 y0 x1 y1
  set space $::window_spacing
  set beyond 1.0
  if {$y1 >= $height} {
    return [list [expr {$x0 - $space}] $y0 [expr {$x1 + $space}] [expr {$height + $beyond}]]
  } elseif {$y0 <= 0} {
    return [list [expr {$x0 - $space}] [expr {-$beyond}] [expr {$x1 + $space}] $y1]
  } elseif {$x0 <= 0} {
    return [list [expr {-$beyond}] [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]]
  }
  return [list $x0 [expr {$y0 - $space}] [expr {$width + $beyond}] [expr {$y1 + $space}]]
}

proc open_pin_windows {lef_file} {
  set file [open $lef_file]
  set text [read $file]
  close $file
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height

  set windows [dict create]
  foreach {-> body} [regexp -all -inline {\n  PIN \S+\n(.*?)\n  END } $text] {
    if {![regexp {USE SIGNAL} $body]} {
      continue
    }
    foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
      dict lappend windows $layer [pin_window [list $x0 $y0 $x1 $y1] $width $height]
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
