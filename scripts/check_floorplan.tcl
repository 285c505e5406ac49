# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results_dir/4_place.odb"}]
puts "check: reading $database"
read_db $database
source $results_dir/floorplan_sizes.tcl
set block [ord::get_db_block]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set y_mid [expr {($core_y0 + $core_y1) / 2}]

# Check outline and utilization
set start [expr {($sizes(cell_area) + $sizes(macro_area)) / $core_area}]
check utilization [expr {abs($start - $floorplan(utilization)) < 0.005}] \
  [format "%.2f%% at the floorplan, target %.0f%%" [expr {100 * $start}] [expr {100 * $floorplan(utilization)}]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check aspect [expr {abs($aspect - $floorplan(aspect)) < 0.02}] [format "%.3f, target %.2f" $aspect $floorplan(aspect)]
set rows [expr {round(($core_y1 - $core_y0) / $kit(row_height))}]
check rows [expr {$rows % 2 == 0 && $rows == $sizes(rows)}] "$rows rows"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [area $master]}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
check placed_utilization [expr {$placed < $floorplan(utilization) + 0.10}] \
  [format "%.1f%% with taps and macros" [expr {100 * $placed}]]

# Check the SRAM rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"
for {set engine 0} {$engine < 2} {incr engine} {
  set row {}
  foreach inst $macros {
    if {[string match [lindex $floorplan(engines) $engine] [$inst getName]]} {
      set box [$inst getBBox]
      lappend row [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set row [lsort -real -index 1 $row]
  set orientation [expr {$engine ? "MX" : "R0"}]
  set west $core_x0
  foreach entry $row {
    lassign $entry inst x0 y0 x1 y1
    set name [$inst getName]
    check orientation:$name [expr {[$inst getOrient] eq $orientation}] [$inst getOrient]
    set edge_gap [expr {$engine ? $y0 - $core_y0 : $core_y1 - $y1}]
    check outer_edge:$name [expr {$edge_gap >= 0 && $edge_gap < 0.048}] [format "%.3f um from the edge" $edge_gap]
    check channel:$name [expr {$x0 - $west >= 6.0}] [format "%.2f um free to the west" [expr {$x0 - $west}]]
    lassign [$inst getLocation] x y
    set on_track [expr {$y % 48 == ($engine ? 24 : 0) && ($x - 12) % 48 == 0}]
    check track:$name $on_track [format "pins %s M4 tracks, west edge %s an M5 track" \
      [expr {$y % 48 == ($engine ? 24 : 0) ? "on" : "off"}] [expr {($x - 12) % 48 == 0 ? "on" : "off"}]]
    check fixed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    set west $x1
  }
  set engine_rows($engine) $row
}
foreach north $engine_rows(0) south $engine_rows(1) {
  set mirror [expr {abs(([lindex $north 2] + [lindex $south 4]) - ($core_y0 + $core_y1))}]
  check mirror:[[lindex $north 0] getName] [expr {[lindex $north 1] == [lindex $south 1] && $mirror < 0.05}] \
    [format "x %.3f and %.3f, %.3f um off the centre line" [lindex $north 1] [lindex $south 1] [expr {$mirror / 2}]]
}

# Check channel blockages and macro halos
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check channel_blockages [expr {$soft >= 10}] "$soft soft blockages"
set overlaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$floorplan(halo) - 0.01}]]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr overlaps
    }
  }
}
check macro_halos [expr {$overlaps == 0}] "$overlaps rows inside a halo"

# Check taps in every row piece
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr untapped
  }
}
check row_taps [expr {$untapped == 0}] "$untapped row pieces without a tap"

# Check pin sides and layers
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return other
}
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set want [expr {[regexp {^(out_|dec_|scan_out)} $name] ? "east" : "west"}]
  if {$side ne $want} {
    lappend wrong "$name on $side"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set y [um [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
  if {[regexp {^(in|out)_llr\[([0-9]+)\]$} $name -> port bit]} {
    if {($bit < 21) != ($y > $y_mid)} {
      lappend wrong "$name in the wrong half"
    }
  }
  if {$name in {clk rst_n scan_en} && abs($y - $y_mid) > $pins(middle_span) / 2 + 0.1} {
    lappend wrong "$name [format %.1f [expr {$y - $y_mid}]] um from the middle"
  }
}
check pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "every port on its edge and half"}]
check pin_layers [expr {[dict keys $layers] eq $pins(horizontal_layer)}] "layers [dict keys $layers]"

# Check east port registers
set far {}
foreach port [concat [get_ports out_*] [get_ports dec_*]] {
  set name [get_full_name $port]
  set pin [[$block findBTerm $name] getBBox]
  if {[string match out_* $name]} {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
    set distance [expr {hypot([um $dx], [um $dy])}]
    if {$distance > 10.0} {
      lappend far [format "%s %.1f um from %s" [$inst getName] $distance $name]
    }
  }
}
check east_registers [expr {![llength $far]}] [expr {[llength $far] ? [join [lrange $far 0 4] ", "] : "every east port register within 10 um of its pin"}]

# Check routing layers
lassign [split $route(signal_layers) -] low high
check signal_layers [expr {$low eq "M2" && $high eq "M7"}] "signals on $route(signal_layers), supply alone on M8 and M9"
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set mesh [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
}
check supply_layers [expr {[dict exists $mesh M8] && [dict exists $mesh M9] && [dict exists $mesh M5]}] \
  "supply straps on [lsort [dict keys $mesh]]"

# Trace the scan chains
# A chain walks its band in columns, up one and down the next, so it may step west within a column
# and by what repair and legalization moved a flop after stitching. A step west of more than three
# columns breaks the order, except the last step: the stitch step takes the chain's end register,
# which must be one of scan(end_registers), from where it lies.
proc is_chain_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Follow a net through buffers and inverters to the next SI pin or to a scan_out port
proc next_link {net} {
  set queue [list $net]
  set found {}
  set steps 0
  while {[llength $queue] && $steps < 64} {
    set queue [lassign $queue net]
    incr steps
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_chain_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set on_chain {}
set problems {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last_x -1
  set backward 0
  set worst_step 0.0
  set end ""
  set last ""
  set west_step 0.0
  while {1} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      lappend problems "chain $chain breaks after $length flops ([llength $links] ways on)"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend problems "chain $chain loops at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    # The step into the previous flop counts only now that it is known not to be the last
    if {$west_step > 0} {
      incr backward
      set worst_step [expr {max($worst_step, $west_step)}]
    }
    set box [$object getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set west_step 0.0
    if {$last_x >= 0 && $x < $last_x - 3 * $scan(column)} {
      set west_step [expr {$last_x - $x}]
    }
    set last_x $x
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$end'"
  }
  set end_register [expr {$last eq "" ? "" : [$last getName]}]
  set known_end 0
  foreach pattern $scan(end_registers) {
    if {[string match $pattern $end_register]} {
      set known_end 1
    }
  }
  if {!$known_end} {
    lappend problems "chain $chain ends on '$end_register', which is none of scan(end_registers)"
  }
  if {$backward} {
    lappend problems [format "chain %d steps west by more than three columns %d times, at most %.1f um" $chain $backward $worst_step]
  }
  set d_net [expr {$last eq "" ? "NULL" : [[$last findITerm D] getNet]}]
  foreach iterm [expr {$d_net eq "NULL" ? {} : [$d_net getITerms]}] {
    if {[$iterm isOutputSignal] && [string match DFFASRHQN* [[[$iterm getInst] getMaster] getName]]} {
      lappend problems "chain $chain ends on a synchronizer stage"
    }
  }
  lappend lengths $length
}

# Count the scan flops, with the spare flops apart
# Spare flops stay off the chains, so that a change that uses one rewires no chain.
set flops 0
set spare_flops 0
set spares_on_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match $spare(prefix)_* [$inst getName]]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        incr spares_on_chain
      }
    } else {
      incr flops
    }
  }
}
check scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "$scan(chains) chains from scan_in to scan_out, west to east, each ending on a reset register"}]
check scan_coverage [expr {[dict size $on_chain] == $flops && !$spares_on_chain}] \
  "[dict size $on_chain] of $flops scan flops on a chain, $spares_on_chain of $spare_flops spare flops"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan_balance [expr {[llength $lengths] == $scan(chains) && $spread <= 1}] "lengths $lengths"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
check scan_swap [expr {$plain == 0}] "$plain flops without scan besides the synchronizer"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
