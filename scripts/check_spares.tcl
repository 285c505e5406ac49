# Spare cell check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results_dir/9_final.odb"}]
set record_file $results_dir/spares.tsv
set table_file $results_dir/change_table.tsv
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

# Read the change table
# A layout without a change has no table, and then every spare must be unused.
set used {}
if {![file exists $table_file]} {
  puts "check_spares: no change table at $table_file, so every spare must be unused"
} else {
  puts "check_spares: reading $table_file"
  set channel [open $table_file r]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  set header [split [lindex $rows 0] "\t"]
  set columns {}
  foreach column {spare cluster function output inputs x_um y_um} {
    set index [lsearch -exact $header $column]
    if {$index < 0} {
      puts "SPARES FAIL: $table_file has no column $column"
      exit 1
    }
    dict set columns $column $index
  }
  foreach line [lrange $rows 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      puts "SPARES FAIL: unreadable line in $table_file: $line"
      exit 1
    }
    set entry {}
    dict for {column index} $columns {
      dict set entry $column [lindex $fields $index]
    }
    set inputs {}
    foreach item [split [dict get $entry inputs] " "] {
      if {$item eq ""} {
        continue
      }
      if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $item -> pin net]} {
        puts "SPARES FAIL: unreadable input '$item' in $table_file: $line"
        exit 1
      }
      dict set inputs $pin $net
    }
    dict set entry inputs $inputs
    set name [dict get $entry spare]
    if {[dict exists $used $name]} {
      problem "the change table lists $name twice"
    }
    dict set used $name $entry
  }
  puts "check_spares: the change table uses [dict size $used] spares"
}

# Check the pins of every spare
# An unused spare has its inputs on its cluster's tie net, a flop's clock on a leaf of the tree and
# its output open. A used spare has each input that the table names on that net, the others still
# tied, and its output on the table's net with at least one load.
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

proc cluster_of {name} {
  regexp "^($::spare(prefix)_\[0-9\]+)_" $name -> cluster
  return $cluster
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc is_tied {name net} {
  return [expr {$net ne "NULL" && [string match [cluster_of $name]_tielo_* [driver_name $net]]}]
}

proc on_clock_leaf {net} {
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [driver_name $net]
  return [expr {$driver ne "" && ![string match $::spare(prefix)_* $driver]}]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

dict for {name entry} $used {
  if {![dict exists $spares $name]} {
    problem "the change table names $name, which is no placed spare"
    dict unset used $name
    continue
  }
  if {[string match *_tielo_* $name]} {
    problem "the change table names $name, a tie cell of its cluster, which no change may take"
  }
  if {[dict get $entry cluster] ne [cluster_of $name]} {
    problem "the change table puts $name in cluster [dict get $entry cluster]"
  }
  set box [[dict get $spares $name] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($x - [dict get $entry x_um]) > 0.01 || abs($y - [dict get $entry y_um]) > 0.01} {
    problem [format "%s stands at (%.2f, %.2f) um, the change table gives (%s, %s)" $name $x $y \
      [dict get $entry x_um] [dict get $entry y_um]]
  }
}

dict for {name inst} $spares {
  set is_tie [string match *_tielo_* $name]
  set is_used [dict exists $used $name]
  set inputs [expr {$is_used ? [dict get $used $name inputs] : {}}]
  foreach pin [dict keys $inputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      problem "the change table names $name/$pin, which is no input of [[$inst getMaster] getName]"
      dict unset inputs $pin
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        problem "$name/$pin is open"
      } elseif {[dict exists $inputs $pin]} {
        set wanted [dict get $inputs $pin]
        if {[$net getName] ne $wanted} {
          if {[is_tied $name $net]} {
            problem "$name/$pin is on its tie net [$net getName], the change table gives $wanted"
          } else {
            problem "$name/$pin is on [$net getName], the change table gives $wanted"
          }
        }
        if {$pin eq "CLK" && ![on_clock_leaf $net]} {
          problem "$name/$pin is not on a leaf of the clock tree ([$net getName])"
        }
      } elseif {$pin eq "CLK"} {
        if {![on_clock_leaf $net]} {
          problem "$name/$pin is not on a leaf of the clock tree ([$net getName])"
        }
      } elseif {![is_tied $name $net]} {
        if {$is_used} {
          problem "$name/$pin is on [$net getName], which the change table leaves out, not on its cluster's tie net"
        } else {
          problem "$name/$pin is not tied to its cluster ([$net getName])"
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$is_used} {
        set wanted [dict get $used $name output]
        if {[net_name $net] ne $wanted} {
          problem "$name/$pin is on [net_name $net], the change table gives $wanted"
        } elseif {![load_count $net]} {
          problem "$name/$pin drives no load on $wanted"
        }
      } elseif {$net eq "NULL"} {
        continue
      } elseif {$is_tie} {
        foreach load [$net getITerms] {
          if {![string match $spare(prefix)_* [[$load getInst] getName]]} {
            problem "$name drives [[$load getInst] getName], which is no spare"
          }
        }
        if {[llength [$net getBTerms]]} {
          problem "$name drives a port"
        }
      } elseif {[load_count $net]} {
        problem "$name/$pin drives [load_count $net] loads but is not in the change table"
      }
    }
  }
}

# Gather the clusters, the kinds that each holds and the kinds that each has left
set clusters {}
set kinds {}
set kinds_left {}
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
    if {![dict exists $used $name]} {
      dict set kinds_left $kind $cluster 1
    }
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

# Group the kinds by the clusters that hold them, so that each set of clusters is measured once
proc kind_groups {holders_by_kind} {
  set groups {}
  dict for {kind holders} $holders_by_kind {
    dict lappend groups [lsort [dict keys $holders]] $kind
  }
  return $groups
}
set groups [kind_groups $kinds]
set groups_left [kind_groups $kinds_left]
foreach kind [dict keys $kinds] {
  if {![dict exists $kinds_left $kind]} {
    dict lappend groups_left {} $kind
  }
}

proc nearest {holders x y} {
  set best inf
  foreach cluster $holders {
    lassign [dict get $::clusters $cluster] x0 y0 x1 y1
    set best [expr {min($best, max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))}]
  }
  return $best
}

# Measure each standard cell's reach to the nearest cluster with each kind
# The rule holds for the spares as placed. The reach of the free spares is measured alike for
# the report alone.
set reach [ord::microns_to_dbu $spare(reach)]
set cells 0
set worst 0
set worst_left {}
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
    set best [nearest $holders $x $y]
    set worst [expr {max($worst, $best)}]
    if {$best > $reach} {
      problem [format "%s at (%.1f, %.1f) um is %.1f um from the nearest %s" $name [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $best] [join $group_kinds /]]
    }
  }
  dict for {holders group_kinds} $groups_left {
    set best [nearest $holders $x $y]
    if {![dict exists $worst_left $holders] || $best > [lindex [dict get $worst_left $holders] 0]} {
      dict set worst_left $holders [list $best $name $x $y]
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

# Print the spares used and left by kind
set placed {}
set taken {}
dict for {name inst} $spares {
  regexp "^$spare(prefix)_\[0-9\]+_(\[a-z0-9\]+)_" $name -> kind
  set key [list $kind [[$inst getMaster] getName]]
  dict incr placed $key
  dict incr taken $key 0
  if {[dict exists $used $name]} {
    dict incr taken $key
  }
}
puts "check_spares: spares by kind"
puts [format "  %-8s %-22s %6s %6s %6s" kind cell placed used left]
dict for {key count} [lsort -stride 2 $placed] {
  set taken_count [dict get $taken $key]
  puts [format "  %-8s %-22s %6d %6d %6d" {*}$key $count $taken_count [expr {$count - $taken_count}]]
}
puts [format "  %-31s %6d %6d %6d" all [dict size $spares] [dict size $used] [expr {[dict size $spares] - [dict size $used]}]]

# Print the clusters in each unit's region with the spares used and left there
# A cluster near the registers of two units counts in both.
set unit_keys {}
foreach unit [lsort [dict keys $units]] {
  foreach engine [expr {$unit in {forward backward posterior engine} ? {0 1} : {{}}}] {
    lappend unit_keys [string trim "$unit $engine"]
  }
}
set kind_names [lsort [dict keys $kinds]]
puts "check_spares: clusters with registers of each unit within 10 um, spares used and left there"
puts [format "  %-12s %8s %5s %5s  %s" unit clusters used left clusters]
set left_rows {}
foreach key $unit_keys {
  set found [expr {[dict exists $unit_clusters $key] ? [lsort [dict keys [dict get $unit_clusters $key]]] : {}}]
  if {![llength $found]} {
    problem "no spare cluster lies within 10 um of a register of $key"
  }
  set used_count 0
  set left_count 0
  set left_kinds {}
  dict for {name inst} $spares {
    if {![regexp "^$spare(prefix)_(\[0-9\]+)_(\[a-z0-9\]+)_" $name -> cluster kind] || $cluster ni $found ||
        $kind eq "tielo"} {
      continue
    }
    if {[dict exists $used $name]} {
      incr used_count
    } else {
      incr left_count
      dict incr left_kinds $kind
    }
  }
  puts [format "  %-12s %8d %5d %5d  %s" $key [llength $found] $used_count $left_count $found]
  lappend left_rows [list $key $left_kinds]
}
puts "check_spares: spares left in each unit's clusters by kind"
puts [format "  %-12s%s" unit [join [lmap kind $kind_names {format %9s $kind}] ""]]
foreach row $left_rows {
  lassign $row key left_kinds
  puts [format "  %-12s%s" $key [join [lmap kind $kind_names {
    format %9d [expr {[dict exists $left_kinds $kind] ? [dict get $left_kinds $kind] : 0}]
  }] ""]]
}

# Print each used spare with its function
if {[dict size $used]} {
  puts "check_spares: spares used by the change"
  dict for {name entry} [lsort -stride 2 $used] {
    regexp "^$spare(prefix)_(\[0-9\]+)_" $name -> cluster
    set in_units {}
    foreach key $unit_keys {
      if {[dict exists $unit_clusters $key $cluster]} {
        lappend in_units $key
      }
    }
    puts [format "  %-22s %-26s %s" $name [dict get $entry function] [expr {[llength $in_units] ? [join $in_units ", "] : "no unit"}]]
  }
}

# Print the reach of the spares left
puts "check_spares: reach of the spares left, worst distance of a standard cell to a cluster with a free"
puts "  spare of each kind, for information (the $spare(reach) um rule applies to the spares as placed)"
puts [format "  %-8s %8s %9s  %s" kind clusters reach "farthest cell"]
foreach kind $kind_names {
  set holders ""
  dict for {group_holders group_kinds} $groups_left {
    if {$kind in $group_kinds} {
      set holders $group_holders
    }
  }
  if {![llength $holders]} {
    puts [format "  %-8s %8d %9s" $kind 0 none]
    continue
  }
  lassign [dict get $worst_left $holders] distance name x y
  puts [format "  %-8s %8d %6.1f um  %s at (%.1f, %.1f) um" $kind [llength $holders] [ord::dbu_to_microns $distance] \
    [string map {\\ {}} $name] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

if {[llength $problems]} {
  puts "SPARES FAIL: [llength $problems] problems"
  exit 1
}
puts "SPARES PASS"
