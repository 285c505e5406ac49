# Pipeline stage report

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set database [expr {[info exists ::env(STAGE_DATABASE)] ? $::env(STAGE_DATABASE) : "$results_dir/9_final.odb"}]
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "$results_dir/sdm.spef"}]
set limit [expr {[info exists ::env(STAGE_LIMIT)] ? $::env(STAGE_LIMIT) : 120}]
set report_file $reports_dir/stage_report.rpt

# Stages by the registers that end them
# Both recursions shift and add into the candidate registers, then compare and select into the
# metric registers. The posterior registers its inputs, then tree levels 1, 3 and 5, then the LLRs.
set stages {
  forward   1 "shift and add"             {u_forward\.candidate(_valid)?\[}
  forward   2 "compare and select"        {u_forward\.(metric|reachable)\[}
  backward  1 "shift and add"             {u_backward\.candidate(_valid)?\[}
  backward  2 "compare and select"        {u_backward\.metric\[}
  posterior 1 "unwrap"                    {u_posterior\.(alpha_q|alpha_turn_q|beta_q|beta_turn_q|valid_q)\[}
  posterior 2 "sums, tree levels 0 and 1" {u_posterior\.g_tree\[1\]\.}
  posterior 3 "tree levels 2 and 3"       {u_posterior\.g_tree\[3\]\.}
  posterior 4 "tree levels 4 and 5"       {u_posterior\.g_tree\[5\]\.}
  posterior 5 "bit LLRs"                  {u_posterior\.llr_bit[01]\[}
}

puts "stage_report: reading $database and $spef"
if {![file readable $database] || ![file readable $spef]} {
  puts "STAGE_REPORT FAIL: cannot read $database or $spef"
  exit 1
}
set ::clock_tree_built 1
read_db $database
read_constraints
read_spef -corner slow $spef
set block [ord::get_db_block]

# Sort the registers by engine and stage
set launch_pins {}
set endpoints {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lappend launch_pins [get_pins $name/CLK]
  set plain [string map {\\ {}} $name]
  if {![regexp {^(?:g_lane_[0-9]+\.)?u_engine_([0-9]+)\.(.*)$} $plain -> engine rest]} {
    continue
  }
  foreach {unit stage title pattern} $stages {
    if {[regexp "^$pattern" $rest]} {
      dict lappend endpoints "$engine $unit $stage" [get_pins $name/D]
      break
    }
  }
}
puts "stage_report: [llength $launch_pins] registers, [dict size $endpoints] engine stages matched"

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Find the worst register-to-register path of each stage at the slow corner
# A stage's delay runs from the launching clock pin to the endpoint, clock-to-output included,
# so that clock skew does not count.
set lines {}
set failures {}
set engines [lsort -unique [lmap key [dict keys $endpoints] {lindex $key 0}]]
if {[llength $engines] != 2} {
  lappend failures "found engines [list $engines], expected two"
}
foreach engine $engines {
  foreach unit {forward backward posterior} {
    set delays {}
    set rows {}
    foreach {stage_unit stage title pattern} $stages {
      if {$stage_unit ne $unit} {
        continue
      }
      set key "$engine $unit $stage"
      if {![dict exists $endpoints $key]} {
        lappend failures "engine $engine $unit stage $stage: no register matches $pattern"
        continue
      }
      set ends [find_timing_paths -from $launch_pins -to [dict get $endpoints $key] -path_delay max \
        -scenes slow -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend failures "engine $engine $unit stage $stage: no register-to-register path"
        continue
      }
      set end [lindex $ends 0]
      set start_pin [get_property $end startpoint]
      set clock_pin [get_pins [get_full_name [get_cells -of_objects $start_pin]]/CLK]
      set delay [expr {1e12 * [$end data_arrival_time] - [get_property $clock_pin arrival_max_rise]}]
      set slack [expr {1e12 * [$end slack]}]
      lappend delays $delay
      lappend rows [list $stage $title $delay $slack [get_full_name $start_pin] \
        [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $delays]} {
      continue
    }
    set middle [median $delays]
    lappend lines "" [format "engine %s %s: median stage %.1f ps, limit %.1f ps" $engine $unit $middle [expr {$middle + $limit}]]
    lappend lines [format "  %-5s %-26s %8s %8s  %s" stage "" delay slack "worst path"]
    foreach row $rows {
      lassign $row stage title delay slack start_name end_name
      set verdict ""
      if {$delay > $middle + $limit} {
        set verdict "  OVER"
        lappend failures [format "engine %s %s stage %d: %.1f ps, %.1f ps over the median" \
          $engine $unit $stage $delay [expr {$delay - $middle}]]
      }
      lappend lines [format "  %-5d %-26s %8.1f %8.1f  %s -> %s%s" $stage $title $delay $slack $start_name $end_name $verdict]
    }
  }
}

set report [open $report_file w]
puts $report "Worst register-to-register path of each pipeline stage at the slow corner, extracted parasitics"
puts $report "Database $database, parasitics $spef, limit median + $limit ps"
foreach line $lines {
  puts $report $line
  puts $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "STAGE_REPORT FAIL" : "STAGE_REPORT PASS"}]
puts $report $verdict
close $report
puts "stage_report: wrote $report_file"
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
