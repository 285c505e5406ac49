# Spare cell check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results_dir/9_final.odb"}]
set record_file $results_dir/spares.tsv
set problems {}

proc problem {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 20} {
    puts "FAIL $text"
  }
}

puts "check_spares: reading $database and $record_file"
if {![file readable $database] || ![file readable $record_file]} {
  puts "SPARES FAIL: cannot read $database or $record_file"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Compare every spare with its place at creation
set record {}
set channel [open $record_file r]
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    puts "SPARES FAIL: unreadable line in $record_file: $line"
    exit 1
  }
  dict set record [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {![dict size $record]} {
  puts "SPARES FAIL: $record_file lists no spare"
  exit 1
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare(prefix)_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}
dict for {name entry} $record {
  if {![dict exists $spares $name]} {
    problem "$name is gone"
    continue
  }
  set inst [dict get $spares $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $entry} {
    problem "$name is now $now, placed as $entry"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    problem "$name is [$inst getPlacementStatus], not fixed"
  }
}
dict for {name inst} $spares {
  if {![dict exists $record $name]} {
    problem "$name was not placed with the spares"
  }
}
puts "check_spares: [dict size $spares] spares, [dict size $record] in the record"

# Check the pins: inputs tied low, flop clocks on the tree, outputs open
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

dict for {name inst} $spares {
  set is_tie [string match *_tielo_* $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        problem "$name/$pin is open"
      } elseif {$pin eq "CLK"} {
        set driver [driver_name $net]
        if {$driver eq "" || [string match $spare(prefix)_* $driver]} {
          problem "$name/$pin is not on the clock tree ([$net getName])"
        }
      } elseif {![string match $spare(prefix)_*_tielo_* [driver_name $net]]} {
        problem "$name/$pin is not tied ([$net getName])"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$is_tie} {
        foreach load [$net getITerms] {
          if {![string match $spare(prefix)_* [[$load getInst] getName]]} {
            problem "$name drives [[$load getInst] getName], which is no spare"
          }
        }
        if {[llength [$net getBTerms]]} {
          problem "$name drives a port"
        }
      } elseif {$loads} {
        problem "$name/$pin drives $loads loads"
      }
    }
  }
}

# Gather the clusters and the kinds that each holds
set clusters {}
set kinds {}
dict for {name inst} $spares {
  if {![regexp "^$spare(prefix)_(\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+$" $name -> cluster kind]} {
    problem "$name does not read as cluster, kind and index"
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$kind ne "tielo"} {
    dict set kinds $kind $cluster 1
  }
}

# Find the unit of each cluster from the nearest named register
set units {
  forward {\.u_(forward|fwd_branch|fwd_gate)\.}
  backward {\.u_(backward|bwd_branch|bwd_gate)\.}
  posterior {\.u_(posterior|post_gate)\.}
  engine {^(g_lane_1\.)?u_engine_[01]\.}
  west {^u_(input|parser|sync)\.}
  east {^(u_output\.|frame_start_east)}
}
proc unit_of {name} {
  set plain [string map {\\ {}} $name]
  dict for {unit pattern} $::units {
    if {[regexp $pattern $plain]} {
      if {$unit in {forward backward posterior engine}} {
        return "$unit [expr {[string match g_lane_1.* $plain] ? 1 : 0}]"
      }
      return $unit
    }
  }
  return ""
}

# Measure each standard cell's reach to the nearest cluster with each kind
set reach [ord::microns_to_dbu $spare(reach)]
set groups {}
dict for {kind holders} $kinds {
  dict lappend groups [lsort [dict keys $holders]] $kind
}
set cells 0
set worst 0
set unit_clusters {}
set unit_reach [ord::microns_to_dbu 10]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [string match $spare(prefix)_* $name]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {holders group_kinds} $groups {
    set best inf
    set best_cluster ""
    foreach cluster $holders {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$distance < $best} {
        set best $distance
        set best_cluster $cluster
      }
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $reach} {
      problem [format "%s at (%.1f, %.1f) um is %.1f um from the nearest %s" $name [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $best] [join $group_kinds /]]
    }
  }
  if {[$master isSequential]} {
    set unit [unit_of $name]
    if {$unit ne ""} {
      dict for {cluster box} $clusters {
        lassign $box x0 y0 x1 y1
        if {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) <= $unit_reach} {
          dict set unit_clusters $unit $cluster 1
        }
      }
    }
  }
}
puts [format "check_spares: %d standard cells, each within %.1f um of every kind (reach %.1f um)" $cells \
  [ord::dbu_to_microns $worst] $spare(reach)]

# Print the count by kind, and the clusters in each unit's region
set counts {}
dict for {name inst} $spares {
  regexp "^$spare(prefix)_\[0-9\]+_(\[a-z0-9\]+)_" $name -> kind
  dict incr counts "$kind [[$inst getMaster] getName]"
}
puts "check_spares: spares by kind"
dict for {key count} [lsort -stride 2 $counts] {
  puts [format "  %-8s %-22s %4d" {*}$key $count]
}
puts "check_spares: clusters with registers of each unit within 10 um"
foreach unit [lsort [dict keys $units]] {
  foreach engine [expr {$unit in {forward backward posterior engine} ? {0 1} : {{}}}] {
    set key [string trim "$unit $engine"]
    set found [expr {[dict exists $unit_clusters $key] ? [lsort [dict keys [dict get $unit_clusters $key]]] : {}}]
    puts [format "  %-12s %2d  %s" $key [llength $found] $found]
    if {![llength $found]} {
      problem "no spare cluster lies within 10 um of a register of $key"
    }
  }
}

if {[llength $problems]} {
  puts "SPARES FAIL: [llength $problems] problems"
  exit 1
}
puts "SPARES PASS"
