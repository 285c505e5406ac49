# Scan insertion

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace an instance by one of another master, keeping its name, place and nets
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $inst
}

# Swap every flop for its scan twin
# SDFH has only a QN output like the DFFHQN flops that synthesis maps to, so those swap pin for pin.
# DFFHQx4 drives Q, so its twin gets an inverter to keep the register's polarity.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set inverted 0
  set kept 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $cell]} {
      incr kept
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      continue
    }
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
      set inst [replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $cell -> vt]} {
      set output [[$inst findITerm Q] getNet]
      [$inst findITerm Q] disconnect
      set name [$inst getName]
      set inst [replace_master $inst [$db findMaster SDFHx4_ASAP7_75t_$vt]]
      set inverse [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $inverse
      set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_$vt] ${name}_inverter]
      [$inverter findITerm A] connect $inverse
      [$inverter findITerm Y] connect $output
      incr inverted
    } elseif {![string match SDFH* $cell]} {
      error "no scan twin for [$inst getName] ($cell)"
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH ($inverted with an output inverter), $kept synchronizer flops kept"
}

# Remove the cells left driving nothing
proc sweep_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [loads_of $net]]} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    remove_cell [$driver getInst]
  }
}

proc remove_cell {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    sweep_net $net
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stitch the chains by location
# The flops are cut into equal bands from south to north, one chain a band. Each band is walked
# west to east in narrow columns, up one column and down the next, to keep the shift wires short.
# The ports are joined straight to the chain ends and get their buffers with the other ports.
# Each chain ends on a register that matches one of end_patterns, the one nearest the chain's
# last flop in the walk, taken from another band if its own has none. A register that no reset
# loads would leave scan_out unknown after the reset in a four-state run.
proc stitch_scan_chains {chains column_um end_patterns} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set column [ord::microns_to_dbu $column_um]
  set first 0
  set walks {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains}]
    set members {}
    foreach flop [lrange $flops $first [expr {$last - 1}]] {
      lassign $flop inst x y
      set index [expr {$x / $column}]
      lappend members [list $inst $index [expr {$index % 2 ? -$y : $y}]]
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    lappend walks [lmap member $members {lindex $member 0}]
    set first $last
  }

  # Move the nearest end register to the end of each chain
  for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [lindex $walks $chain]
    lassign [inst_center [lindex $walk end]] end_x end_y
    set best {}
    for {set other 0} {$other < $chains} {incr other} {
      set other_walk [lindex $walks $other]
      set index -1
      foreach inst $other_walk {
        incr index
        if {$other < $chain && $index == [llength $other_walk] - 1} {
          continue
        }
        if {![matches_any $end_patterns [$inst getName]]} {
          continue
        }
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        # A register of the chain's own band comes first
        set key [list [expr {$other != $chain}] $distance]
        if {![llength $best] || [lindex $key 0] < [lindex $best 0] || \
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
          set best [list {*}$key $other $index]
        }
      }
    }
    if {![llength $best]} {
      error "scan: no register matching {$end_patterns} is left to end chain $chain"
    }
    lassign $best foreign distance other index
    set inst [lindex $walks $other $index]
    lset walks $other [lreplace [lindex $walks $other] $index $index]
    lset walks $chain [linsert [lindex $walks $chain] end $inst]
    puts [format "scan: chain %d ends on %s, %.1f um from the walk's end%s" $chain [$inst getName] \
      [ord::dbu_to_microns $distance] [expr {$foreign ? ", taken from chain $other" : ""}]]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $walks $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # Move scan_out from its constant onto the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
      sweep_net $old
    }
    puts [format "scan: chain %d has %d flops" $chain [llength $members]]
  }
}
