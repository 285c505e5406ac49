# Spare cells

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::kit(vt_main)]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  return $master
}

# Cells of one cluster in placement order, each as kind, cell and index
proc spare_cluster_cells {} {
  set cells {}
  foreach {kind cell count} [concat $::spare(gates) $::spare(complex) $::spare(registers)] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $cell $index]
    }
  }
  return $cells
}

# Split the cluster into two rows of about equal width, each with its own tie cell
proc spare_row_split {cells} {
  set total 0
  foreach entry $cells {
    incr total [[spare_master [lindex $entry 1]] getWidth]
  }
  set tie [[spare_master $::spare(tie)] getWidth]
  set rows {{} {}}
  set widths [list $tie $tie]
  set width 0
  foreach entry $cells {
    set row [expr {$width < $total / 2 ? 0 : 1}]
    set cell_width [[spare_master [lindex $entry 1]] getWidth]
    lset rows $row [concat [lindex $rows $row] [list $entry]]
    lset widths $row [expr {[lindex $widths $row] + $cell_width}]
    incr width $cell_width
  }
  return [list $rows $widths]
}

# Boxes that a cluster must not cover: fixed cells, macros with their halos, hard blockages
# The SRAM channels hold soft blockages for hold buffers, and a cluster may stand there.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::floorplan(halo)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Find the free span nearest to x in a pair of row levels, or nothing
# A level can be cut into several rows by the SRAMs, so the gaps between its rows count as taken.
proc spare_span {levels width x boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set start [$core xMin]
  set end [$core xMax]
  set y0 [[[lindex $levels 0 0] getBBox] yMin]
  set y1 [[[lindex $levels 1 0] getBBox] yMax]
  set taken {}
  foreach level $levels {
    set covered $start
    foreach row [lsort -integer -index 1 [lmap row $level {list $row [[$row getBBox] xMin]}]] {
      set box [[lindex $row 0] getBBox]
      if {[$box xMin] > $covered} {
        lappend taken [list $covered [$box xMin]]
      }
      set covered [expr {max($covered, [$box xMax])}]
    }
    if {$covered < $end} {
      lappend taken [list $covered $end]
    }
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0 && $bx1 > $start && $bx0 < $end} {
      lappend taken [list $bx0 $bx1]
    }
  }
  set first [lindex $levels 0 0]
  set site [[$first getSite] getWidth]
  set origin [lindex [$first getOrigin] 0]
  set best {}
  set best_distance inf
  set gap_start $start
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $end $end]]] {
    lassign $span bx0 bx1
    set gap_end [expr {min($bx0, $end)}]
    if {$gap_end - $gap_start >= $width} {
      set left [expr {max($gap_start, min($gap_end - $width, $x - $width / 2))}]
      set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
      if {$left + $width <= $gap_end} {
        set distance [expr {abs($left + $width / 2 - $x)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $left
        }
      }
    }
    set gap_start [expr {max($gap_start, $bx1)}]
  }
  return $best
}

# Place the clusters on a grid over the core
# Each grid point takes the nearest pair of rows with a free span, so points that fall on an SRAM
# or its channel move to the rows beside it. The flops join the clock net, so that the tree
# builder gives them a leaf. The other inputs are tied low, and the outputs stay open.
proc place_spare_clusters {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $::spare(pitch)]
  set columns [expr {max(1, int(([$core xMax] - [$core xMin]) / $pitch))}]
  set lines [expr {max(1, int(([$core yMax] - [$core yMin]) / $pitch))}]
  set x_start [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {([$core yMin] + [$core yMax] - ($lines - 1) * $pitch) / 2}]
  set levels {}
  foreach row [$block getRows] {
    dict lappend levels [lindex [$row getOrigin] 1] $row
  }
  set heights [lsort -integer [dict keys $levels]]
  set clock [[$block findBTerm $::spare(clock)] getNet]
  lassign [spare_row_split [spare_cluster_cells]] cluster_rows widths
  set width [tcl::mathfunc::max {*}$widths]
  set boxes [spare_obstacles]
  set tie [spare_master $::spare(tie)]
  set cluster 0
  set skipped 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + $column * $pitch}]
      set y [expr {$y_start + $line * $pitch}]

      # Find the nearest row pair with room
      set best {}
      set best_distance inf
      for {set index 0} {$index < [llength $heights] - 1} {incr index} {
        set row_y [lindex $heights [expr {$index + 1}]]
        set pair [list [dict get $levels [lindex $heights $index]] [dict get $levels $row_y]]
        if {abs($row_y - $y) > $pitch / 2 || abs($row_y - $y) >= $best_distance} {
          continue
        }
        set left [spare_span $pair $width $x $boxes]
        if {$left eq ""} {
          continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $pair $left]
        }
      }
      if {$best eq ""} {
        puts [format "spares: no room near (%.1f, %.1f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr skipped
        continue
      }

      # Place the cells and tie their inputs
      lassign $best pair left
      set prefix [format "%s_%02d" $::spare(prefix) $cluster]
      for {set half 0} {$half < 2} {incr half} {
        set row [lindex $pair $half 0]
        set row_y [lindex [$row getOrigin] 1]
        set orient [$row getOrient]
        set position $left
        set net [odb::dbNet_create $block ${prefix}_low_$half]
        set low [odb::dbInst_create $block $tie ${prefix}_tielo_$half]
        [$low findITerm L] connect $net
        set insts [list $low]
        foreach entry [lindex $cluster_rows $half] {
          lassign $entry kind cell index
          set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_${kind}_$index]
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock
            } else {
              $iterm connect $net
            }
          }
          lappend insts $inst
        }
        foreach inst $insts {
          $inst setOrient $orient
          $inst setLocation $position $row_y
          $inst setPlacementStatus FIRM
          if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
          }
          incr position [[$inst getMaster] getWidth]
        }
        $net setDoNotTouch 1
      }
      lappend boxes [list $left [lindex [[lindex $pair 0 0] getOrigin] 1] [expr {$left + $width}] \
        [[[lindex $pair 1 0] getBBox] yMax]]
      incr cluster
    }
  }
  global_connect
  puts "spares: $cluster clusters of [expr {[llength [spare_cluster_cells]] + 2}] cells on a $columns x $lines grid\
    of $::spare(pitch) um, $skipped grid points without room"
}

# Write where each spare stands, for the check that none moved or changed after placement
proc write_spare_record {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare(prefix)_* [$inst getName]]} {
      puts $channel [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
    }
  }
  close $channel
}
