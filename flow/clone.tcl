# Register cloning

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Flops kept single, as a dict from name to reason, found once a database
# The asynchronous-clear flops of the reset synchronizer take their cell type from the settings.
# Behind them, each of sync_stages stages holds the registers whose D input the stage before it
# drives through buffers and inverters: the first samples the level that the asynchronous clear
# sets at any time, the second samples the first while it may still be settling.
proc single_registers {} {
  if {[info exists ::clone_single]} {
    return $::clone_single
  }
  set single {}
  set stage {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::clone(async_cells) {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        dict set single [$inst getName] [list 0 "asynchronous-clear synchronizer flop"]
        lappend stage $inst
        break
      }
    }
  }
  for {set depth 1} {$depth <= $::clone(sync_stages)} {incr depth} {
    set reason [lindex $::clone(stage_reasons) [expr {$depth - 1}]]
    set next {}
    foreach inst $stage {
      set output [register_output $inst]
      if {$output eq "NULL"} {
        continue
      }
      foreach load [dict get [repeater_tree [$output getNet]] loads] {
        set iterm [lindex $load 0]
        set load_inst [$iterm getInst]
        if {![is_register $load_inst] || [[$iterm getMTerm] getName] ne "D" || \
            [dict exists $single [$load_inst getName]]} {
          continue
        }
        dict set single [$load_inst getName] [list $depth $reason]
        lappend next $load_inst
      }
    }
    set stage $next
  }
  set ::clone_single $single
  return $single
}

proc is_exempt {inst} {
  return [dict exists [single_registers] [$inst getName]]
}

# Walk the buffers and inverters below a register output
# Returns the load pins with their parity (1 behind an odd number of inverters), the repeaters and
# their nets, and the ports that the tree reaches.
proc repeater_tree {net} {
  set loads {}
  set cells {}
  set nets {}
  set ports {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend loads [list $iterm $parity]
        continue
      }
      lappend cells $inst
      set next [expr {[is_inverter $inst] ? !$parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet] $next
        }
      }
    }
  }
  return [dict create loads $loads cells $cells nets $nets ports $ports]
}

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Count the loads that a register drives, through buffers and inverters
proc register_loads {inst} {
  set output [register_output $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set tree [repeater_tree [$output getNet]]
  return [expr {[llength [dict get $tree loads]] + [llength [dict get $tree ports]]}]
}

proc load_location {load} {
  lassign $load iterm
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut loads into groups by location
# Each cut halves the group count across the wider side of the loads' spread.
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set placed {}
  foreach load $loads {
    lappend placed [concat $load [load_location $load]]
  }
  set xs [lmap entry $placed {lindex $entry 2}]
  set ys [lmap entry $placed {lindex $entry 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 2 : 3}] $placed]
  set sorted [lmap entry $sorted {lrange $entry 0 1}]
  set first [expr {$groups / 2}]
  set count [expr {int(round(double([llength $loads]) * $first / $groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_loads [lrange $sorted $count end] [expr {$groups - $first}]]]
}

proc group_center {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [load_location $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Copy a register with every input net, and give it its own output net
proc copy_register {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [$copy findITerm [[[register_output $inst] getMTerm] getName]]
  $output connect [odb::dbNet_create $block ${name}_out]
  return $copy
}

# Hang a group of loads on a register output, the inverted ones behind a new inverter
proc connect_group {root loads name x y} {
  set block [ord::get_db_block]
  set inverted {}
  foreach load $loads {
    lassign $load iterm parity
    if {$parity} {
      lappend inverted $iterm
    } else {
      $iterm disconnect
      $iterm connect $root
    }
  }
  if {![llength $inverted]} {
    return
  }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::clone(inverter)] ${name}_inverter]
  [$inverter findITerm A] connect $root
  set net [odb::dbNet_create $block ${name}_inverted]
  [$inverter findITerm Y] connect $net
  place_near $inverter $x $y
  foreach iterm $inverted {
    $iterm disconnect
    $iterm connect $net
  }
}

# Worst setup slack through a register and its copies
proc output_slack {names} {
  set slack inf
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set output [register_output $inst]
    set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
    if {$pin ne ""} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

# Clone every register over the load limit
# The scan chain is stitched afterwards and adds a load to every register, and setup repair may
# rebuild a cone of logic with one more gate on a register's net, so registers are cloned from the
# limit less those spare loads, and loads are split by location into groups of that size. The
# copy with the original name keeps the group nearest to it, and each other group gets a copy at
# its centre. The old buffers and inverters are removed, and repair buffers the new nets again.
proc clone_pass {} {
  set block [ord::get_db_block]
  set limit $::clone(max_loads)
  set group_limit [expr {$limit - $::clone(spare_loads)}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set loads [register_loads $inst]
    if {$loads <= $group_limit} {
      continue
    }
    if {![is_exempt $inst]} {
      lappend candidates $inst
    }
  }

  set records {}
  foreach inst $candidates {
    set name [$inst getName]
    set output [register_output $inst]
    set root [$output getNet]
    set tree [repeater_tree $root]
    if {[llength [dict get $tree ports]]} {
      error "clone: $name drives the ports [dict get $tree ports] through its tree"
    }
    set loads [dict get $tree loads]
    set slack [output_slack [list $name]]
    set groups [expr {int(ceil(double([llength $loads]) / $group_limit))}]
    while {1} {
      set parts [split_loads $loads $groups]
      set largest [tcl::mathfunc::max {*}[lmap part $parts {llength $part}]]
      if {$largest <= $group_limit} {
        break
      }
      incr groups
    }

    # Give the original the nearest group
    lassign [$inst getLocation] x y
    set nearest 0
    set best inf
    set index 0
    foreach part $parts {
      lassign [group_center $part] center_x center_y
      set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    # Build the copies and move the loads
    set copies [list $name]
    set index 0
    set number 1
    foreach part $parts {
      lassign [group_center $part] center_x center_y
      if {$index == $nearest} {
        connect_group $root $part $name $center_x $center_y
      } else {
        set copy_name ${name}_clone_$number
        set copy [copy_register $inst $copy_name]
        place_near $copy $center_x $center_y
        connect_group [[register_output $copy] getNet] $part $copy_name $center_x $center_y
        lappend copies $copy_name
        incr number
      }
      incr index
    }
    foreach cell [dict get $tree cells] {
      odb::dbInst_destroy $cell
    }
    foreach net [lsort -unique [dict get $tree nets]] {
      odb::dbNet_destroy $net
    }
    lappend records [dict create name $name loads [llength $loads] copies $copies \
      largest $largest slack_before $slack]
  }
  puts "clone: [llength $records] registers cloned"
  return [dict create records $records]
}

# Clone until no register is over the limit
# The copies of a register with several hundred loads can take the register that feeds them
# over the limit in turn, so passes repeat until none is left.
proc clone_registers {} {
  set records {}
  set exempt {}
  dict for {name entry} [single_registers] {
    set inst [[ord::get_db_block] findInst $name]
    lappend exempt [list $name [register_loads $inst] [lindex $entry 1]]
  }
  puts "clone: [llength $exempt] registers kept single"
  for {set pass 1} {$pass <= $::clone(passes)} {incr pass} {
    set result [clone_pass]
    if {![llength [dict get $result records]]} {
      break
    }
    puts "clone: pass $pass cloned [llength [dict get $result records]] registers"
    set records [concat $records [dict get $result records]]
  }
  return [dict create records $records exempt $exempt]
}

# Find the registers that still drive more loads than the limit
proc registers_over_limit {} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && ![is_exempt $inst]} {
      set loads [register_loads $inst]
      if {$loads > $::clone(max_loads)} {
        lappend over [list [$inst getName] $loads]
      }
    }
  }
  return $over
}

# Note the slack through each register and its copies just after cloning
proc note_clone_slack {result} {
  set records {}
  foreach record [dict get $result records] {
    dict set record slack_cloned [output_slack [dict get $record copies]]
    lappend records $record
  }
  dict set result records $records
  return $result
}

proc format_slack {slack} {
  return [expr {$slack eq "inf" ? "-" : [format %.1f $slack]}]
}

# Write the clone list with slack before and after
proc write_clone_report {result file} {
  set report [open $file w]
  puts $report "# Registers that would drive over $::clone(max_loads) loads with their scan chain pin, cloned after global placement"
  puts $report "# Slack is the worst setup slack through the register and its copies at the slow corner, in ps:"
  puts $report "# placed is before cloning and before repair, cloned right after cloning, final at 4_place."
  puts $report "# Registers kept single follow, with their loads and the reason: flops that can sample an unsettled level."
  puts $report [format "%-70s %6s %6s %7s %8s %8s %8s" register loads copies largest placed cloned final]
  set worst_final inf
  foreach record [dict get $result records] {
    set final [output_slack [dict get $record copies]]
    set worst_final [expr {min($worst_final, $final)}]
    puts $report [format "%-70s %6d %6d %7d %8s %8s %8s" [string map {\\ {}} [dict get $record name]] [dict get $record loads] \
      [llength [dict get $record copies]] [dict get $record largest] [format_slack [dict get $record slack_before]] \
      [format_slack [dict get $record slack_cloned]] [format_slack $final]]
  }
  foreach entry [dict get $result exempt] {
    lassign $entry name loads reason
    puts $report [format "%-70s %6d exempt (%s)" [string map {\\ {}} $name] $loads $reason]
  }
  close $report
  puts [format "clone: %d registers in %s, worst final slack %s ps" [llength [dict get $result records]] \
    $file [format_slack $worst_final]]
}
