source flow/lib/scan.tcl

# KEEP-OUTS
# Boxes in database units where no spare may stand: every block with its halo, every placement
# blockage, and the bus channels, which are the gaps of at most channel_gap between two blocks over
# the length where they face each other. A channel whose direction is listed in across runs on to
# the die's edges, because its buses continue past the blocks that bound it.
proc spare_keepouts {halo channel_gap across} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu $halo]
  set gap [ord::microns_to_dbu $channel_gap]

  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes {}
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach first $blocks {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $blocks {
      lassign $second bx0 by0 bx1 by1
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$bx0 > $ax1 && $bx0 - $ax1 <= $gap && $high > $low} {
        if {"vertical" in $across} {
          set low [$die yMin]
          set high [$die yMax]
        }
        lappend boxes [list $ax1 $low $bx0 $high]
      }
      set low [expr {max($ax0, $bx0)}]
      set high [expr {min($ax1, $bx1)}]
      if {$by0 > $ay1 && $by0 - $ay1 <= $gap && $high > $low} {
        if {"horizontal" in $across} {
          set low [$die xMin]
          set high [$die xMax]
        }
        lappend boxes [list $low $ay1 $high $by0]
      }
    }
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# FREE ROWS
# Every row piece keeps the spans that fixed cells, keep-outs and spares already placed take. The
# cells of global placement are not legal yet and count as free room.
proc spare_rows {keepouts} {
  set block [ord::get_db_block]
  set rows {}
  set by_height [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    dict lappend by_height [$box yMin] [llength $rows]
    lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] y1 [$box yMax] \
      site [[$row getSite] getWidth] taken $taken]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_height [$box yMin]]} {
      continue
    }
    foreach index [dict get $by_height [$box yMin]] {
      set row [lindex $rows $index]
      if {[$box xMin] < [dict get $row x1] && [$box xMax] > [dict get $row x0]} {
        dict lappend row taken [list [$box xMin] [$box xMax]]
        lset rows $index $row
      }
    }
  }
  return [list $rows $by_height]
}

proc free_spans {row} {
  set spans {}
  set start [dict get $row x0]
  foreach span [lsort -integer -index 0 [dict get $row taken]] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend spans [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [dict get $row x1]} {
    lappend spans [list $start [dict get $row x1]]
  }
  return $spans
}

# The site-aligned place for a run of the given width in a row piece, inside a window from x_low
# to x_high and nearest to a target centre, or nothing.
proc run_place {row width target x_low x_high} {
  set site [dict get $row site]
  set origin [dict get $row x0]
  set best ""
  foreach span [free_spans $row] {
    lassign $span x0 x1
    set low [expr {max($x0, $x_low)}]
    set high [expr {min($x1, $x_high) - $width}]
    if {$high < $low} {
      continue
    }
    set x [expr {min(max($target - $width / 2, $low), $high)}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    if {$x > $high} {
      set x [expr {$x - $site}]
    }
    if {$x < $low} {
      continue
    }
    set distance [expr {abs($x + $width / 2 - $target)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $x $distance]
    }
  }
  return $best
}

# CLUSTER PLACE
# The parts of a cluster go on adjacent rows. Among all rows of the window, the place whose parts
# lie nearest the target wins. Returns the row index and x of each part.
proc cluster_place {rows by_height widths target_x target_y window} {
  lassign $window x_low y_low x_high y_high
  set best ""
  foreach height [lsort -integer [dict keys $by_height]] {
    set first [lindex $rows [lindex [dict get $by_height $height] 0]]
    set row_height [expr {[dict get $first y1] - [dict get $first y0]}]
    if {$height < $y_low || $height + [llength $widths] * $row_height > $y_high} {
      continue
    }
    set parts {}
    set cost [expr {abs($height + [llength $widths] * $row_height / 2 - $target_y)}]
    set y $height
    foreach width $widths {
      set found ""
      if {[dict exists $by_height $y]} {
        foreach index [dict get $by_height $y] {
          set place [run_place [lindex $rows $index] $width $target_x $x_low $x_high]
          if {$place ne "" && ($found eq "" || [lindex $place 1] < [lindex $found 2])} {
            set found [list $index [lindex $place 0] [lindex $place 1]]
          }
        }
      }
      if {$found eq ""} {
        set parts ""
        break
      }
      lappend parts [lrange $found 0 1]
      set cost [expr {$cost + [lindex $found 2]}]
      set y [expr {$y + $row_height}]
    }
    if {$parts ne "" && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $parts $cost]
    }
  }
  return [lindex $best 0]
}

# CLUSTER PARTS
# The cells are dealt, widest first, to the part with the least width so far, and keep the order
# of the mix within a part.
proc cluster_parts {masters count} {
  set entries {}
  set index 0
  foreach master $masters {
    lappend entries [list $index $master [$master getWidth]]
    incr index
  }
  set parts [lrepeat $count {}]
  set widths [lrepeat $count 0]
  foreach entry [lsort -integer -decreasing -index 2 $entries] {
    set lightest 0
    for {set part 1} {$part < $count} {incr part} {
      if {[lindex $widths $part] < [lindex $widths $lightest]} {
        set lightest $part
      }
    }
    lset parts $lightest [concat [lindex $parts $lightest] [list $entry]]
    lset widths $lightest [expr {[lindex $widths $lightest] + [lindex $entry 2]}]
  }
  set ordered {}
  foreach part $parts {
    set members {}
    foreach entry [lsort -integer -index 0 $part] {
      lappend members [lindex $entry 1]
    }
    lappend ordered $members
  }
  return [list $ordered $widths]
}

# SPARE CLUSTERS
# A grid of columns by rows spans the free room, the row spans wide enough for a cluster's part. A
# grid cell that holds at least min_cells placed cells outside the keep-outs gets a cluster at the
# middle of its free room, and a cell that holds at least control_flops registers whose names match
# the control patterns gets two, one in each half of that room. Each cluster is the mix, given as
# master and count, on parts_per_cluster adjacent rows. The cells are placed on legal sites and
# locked, so that later placement, repair and the tree builder leave them where they stand. A level
# that names strips gets clusters along them too. Returns the spare flops.
proc insert_spares {mix parts_per_cluster grid min_cells control control_flops keepouts report_file
    {strips {}} {pitch 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set masters {}
  foreach {name count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters $master
    }
  }
  lassign [cluster_parts $masters $parts_per_cluster] parts widths
  set widest [tcl::mathfunc::max {*}$widths]
  lassign [spare_rows $keepouts] rows by_height

  # Free room
  set room {}
  foreach row $rows {
    foreach span [free_spans $row] {
      lassign $span x0 x1
      if {$x1 - $x0 >= $widest} {
        lappend room [list $x0 [dict get $row y0] $x1 [dict get $row y1]]
      }
    }
  }
  lassign [room_box $room] x_low y_low x_high y_high
  lassign $grid columns grid_rows
  set cell_width [expr {double($x_high - $x_low) / $columns}]
  set cell_height [expr {double($y_high - $y_low) / $grid_rows}]

  # Placed logic and control registers in each grid cell
  set cells [dict create]
  set controls [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[inside_any $x $y $keepouts]} {
      continue
    }
    set column [expr {int(($x - $x_low) / $cell_width)}]
    set line [expr {int(($y - $y_low) / $cell_height)}]
    if {$column < 0 || $column >= $columns || $line < 0 || $line >= $grid_rows} {
      continue
    }
    dict incr cells $column,$line
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $control {
      if {[string match $pattern $name]} {
        dict incr controls $column,$line
        break
      }
    }
  }

  # Clusters
  set flops {}
  set cluster 0
  set dense 0
  set missed 0
  set centres {}
  set report [open $report_file w]
  puts $report [format "%-8s %-6s %-10s %-10s %-8s %s" cluster cell x_um y_um cells control_registers]
  for {set line 0} {$line < $grid_rows} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$line
      set placed [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
      if {$placed < $min_cells} {
        continue
      }
      set registers [expr {[dict exists $controls $key] ? [dict get $controls $key] : 0}]
      set x0 [expr {int($x_low + $column * $cell_width)}]
      set y0 [expr {int($y_low + $line * $cell_height)}]
      set x1 [expr {int($x_low + ($column + 1) * $cell_width)}]
      set y1 [expr {int($y_low + ($line + 1) * $cell_height)}]
      set clipped {}
      foreach box $room {
        lassign $box bx0 by0 bx1 by1
        if {$by0 >= $y0 && $by1 <= $y1 && min($bx1, $x1) - max($bx0, $x0) >= $widest} {
          lappend clipped [list [expr {max($bx0, $x0)}] $by0 [expr {min($bx1, $x1)}] $by1]
        }
      }
      if {[llength $clipped] == 0} {
        continue
      }
      set windows [list [room_box $clipped]]
      if {$registers >= $control_flops} {
        lassign [lindex $windows 0] wx0 wy0 wx1 wy1
        if {$wx1 - $wx0 >= $wy1 - $wy0} {
          set middle [expr {($wx0 + $wx1) / 2}]
          set windows [list [list $wx0 $wy0 $middle $wy1] [list $middle $wy0 $wx1 $wy1]]
        } else {
          set middle [expr {($wy0 + $wy1) / 2}]
          set windows [list [list $wx0 $wy0 $wx1 $middle] [list $wx0 $middle $wx1 $wy1]]
        }
        incr dense
      }
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set target_x [expr {($wx0 + $wx1) / 2}]
        set target_y [expr {($wy0 + $wy1) / 2}]
        set places [cluster_place $rows $by_height $widths $target_x $target_y $window]
        if {$places eq ""} {
          puts "Warning: no room for a spare cluster in grid cell $key"
          incr missed
          continue
        }
        lassign [build_cluster $block rows $parts $places $cluster] cluster_flops x y
        set flops [concat $flops $cluster_flops]
        lappend centres [list $x $y]
        puts $report [format "%-8s %-6s %-10.3f %-10.3f %-8d %d" c$cluster $key [ord::dbu_to_microns $x] \
          [ord::dbu_to_microns $y] $placed $registers]
        incr cluster
      }
    }
  }

  # Strips
  # A level whose own regions lie far apart names the strips between a block and the die's edge that
  # the routes between those regions take outside the bus channels (block and side). Clusters stand
  # along each strip at the pitch, whatever logic it holds, except where a cluster stands within half
  # a pitch already.
  set along 0
  if {[llength $strips] > 0} {
    set step [ord::microns_to_dbu $pitch]
    foreach strip $strips {
      lassign $strip name side
      lassign [strip_box $block $name $side] sx0 sy0 sx1 sy1
      set vertical [expr {$sy1 - $sy0 > $sx1 - $sx0}]
      set length [expr {$vertical ? $sy1 - $sy0 : $sx1 - $sx0}]
      set count [expr {max(1, round(double($length) / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        set offset [expr {int(($index + 0.5) * $length / $count)}]
        if {$vertical} {
          set target_x [expr {($sx0 + $sx1) / 2}]
          set target_y [expr {$sy0 + $offset}]
          set window [list $sx0 [expr {max($sy0, $target_y - $step / 2)}] $sx1 [expr {min($sy1, $target_y + $step / 2)}]]
        } else {
          set target_x [expr {$sx0 + $offset}]
          set target_y [expr {($sy0 + $sy1) / 2}]
          set window [list [expr {max($sx0, $target_x - $step / 2)}] $sy0 [expr {min($sx1, $target_x + $step / 2)}] $sy1]
        }
        set covered 0
        foreach centre $centres {
          lassign $centre x y
          if {abs($x - $target_x) + abs($y - $target_y) < $step / 2} {
            set covered 1
          }
        }
        if {$covered} {
          continue
        }
        set places [cluster_place $rows $by_height $widths $target_x $target_y $window]
        if {$places eq ""} {
          puts "Warning: no room for a spare cluster on the $side strip of $name"
          incr missed
          continue
        }
        lassign [build_cluster $block rows $parts $places $cluster] cluster_flops x y
        set flops [concat $flops $cluster_flops]
        lappend centres [list $x $y]
        puts $report [format "%-8s %-6s %-10.3f %-10.3f %-8s %s" c$cluster $name:$side [ord::dbu_to_microns $x] \
          [ord::dbu_to_microns $y] - -]
        incr cluster
        incr along
      }
    }
  }
  close $report
  puts "spares: $cluster clusters of [llength $masters] cells, $dense grid cells with two, $missed without room"
  if {$along > 0} {
    puts "spares: $along of them along strips"
  }
  return $flops
}

# The strip between a block and the die's bounding edge on one side, as long as the block. The
# block's halo is a keep-out already.
proc strip_box {block name side} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no block $name for a spare strip"
  }
  set box [$inst getBBox]
  set die [$block getDieArea]
  switch $side {
    north {return [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]}
    south {return [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]}
    west {return [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]}
    east {return [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]}
  }
  error "no side $side for a spare strip"
}

# One cluster on the row places found for its parts, tied and locked. Returns its flops and the
# place of its first cell.
proc build_cluster {block rows_name parts places cluster} {
  upvar $rows_name rows
  set counts [dict create]
  set tie ""
  set cluster_cells {}
  foreach members $parts place $places {
    lassign $place index x
    set row [lindex $rows $index]
    set orient [[dict get $row row] getOrient]
    set y [dict get $row y0]
    foreach master $members {
      regexp {^([A-Z0-9]+?)x} [$master getName] -> function
      set function [string tolower $function]
      set copy [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
      dict set counts $function [expr {$copy + 1}]
      set inst [odb::dbInst_create $block $master spare_c${cluster}_${function}_$copy]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict lappend row taken [list $x [expr {$x + [$master getWidth]}]]
      set x [expr {$x + [$master getWidth]}]
      if {[string match TIELO* [$master getName]]} {
        set tie $inst
      }
      lappend cluster_cells $inst
    }
    lset rows $index $row
  }
  if {$tie eq ""} {
    error "the spare mix has no TIELO cell"
  }
  set flops [tie_spare_inputs $block $cluster $tie $cluster_cells]
  lassign [[lindex $cluster_cells 0] getLocation] x y
  return [list $flops $x $y]
}

proc room_box {boxes} {
  lassign [lindex $boxes 0] x_low y_low x_high y_high
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x_low [expr {min($x_low, $x0)}]
    set y_low [expr {min($y_low, $y0)}]
    set x_high [expr {max($x_high, $x1)}]
    set y_high [expr {max($y_high, $y1)}]
  }
  return [list $x_low $y_low $x_high $y_high]
}

# TIES
# Every input of a spare gate and the D input of a spare flop read the cluster's low tie. The
# flop's clock, scan enable and scan input are left to the scan splice. Gates, tie cells and the
# tie net carry dont_touch, the flops do not, because the tree builder must connect their clocks.
proc tie_spare_inputs {block cluster tie insts} {
  set net [odb::dbNet_create $block spare_c${cluster}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set flops {}
  foreach inst $insts {
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {!$flop || [$mterm getName] eq "D"} {
        $iterm connect $net
      }
    }
    if {$flop} {
      lappend flops $inst
    } else {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  return $flops
}

# SPARE FLOPS IN THE CHAINS
# Each spare flop runs on the level's free-running clock and joins the chain of its nearest flop
# of that clock domain. Entries of an earlier run of this stage, whose flops the database no longer
# holds, are dropped first, so the stage can run again on its own input.
proc splice_spare_flops {flops clock scan_enable scan_out chain_file} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [$block findNet $scan_enable]
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
  }

  set file [open $chain_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set header [lindex $lines 0]
  set own {}
  set others {}
  foreach line [lrange $lines 1 end] {
    lassign $line chain order domain name
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {$domain eq $clock} {
      lappend own $line
    } else {
      lappend others $line
    }
  }

  # The splice works on a list of the clock's own chains alone, so that no spare joins another
  # domain's chain.
  set domain_file $chain_file.$clock
  set file [open $domain_file w]
  puts $file $header
  puts $file [join $own "\n"]
  close $file
  foreach flop $flops {
    scan_splice $flop $scan_out $domain_file
  }
  set file [open $domain_file]
  set own [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  file delete $domain_file

  set entries {}
  foreach line [concat $own $others] {
    lappend entries [lrange $line 0 3]
  }
  set file [open $chain_file w]
  puts $file $header
  foreach entry [lsort -integer -index 0 $entries] {
    puts $file [format "%-6d %-6d %-8s %s" {*}$entry]
  }
  close $file
}
