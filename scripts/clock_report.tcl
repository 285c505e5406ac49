# Clock tree report

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$results_dir/9_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$results_dir/sdm.spef"}]
set window [expr {[info exists ::env(CLOCK_WINDOW)] ? $::env(CLOCK_WINDOW) : $clock(port_window)}]
set report_file $reports_dir/clock_report.rpt

puts "clock_report: reading $database and $spef"
if {![file readable $database] || ![file readable $spef]} {
  puts "CLOCK_REPORT FAIL: cannot read $database or $spef"
  exit 1
}
set ::clock_tree_built 1
read_db $database
read_constraints
foreach corner $kit(corners) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set failures {}

# Sort the clock pins
set register_pins {}
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set port_cells [concat \
  [get_fanout -from [get_ports $clock(port_inputs)] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $clock(port_outputs)] -startpoints_only -only_cells]]
set port_pins {}
foreach cell [lsort -unique $port_cells] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock] && ![get_property $cell is_memory]} {
      lappend port_pins $pin
    }
  }
}
puts "clock_report: [llength $register_pins] registers, [llength $sram_pins] SRAM clock pins, [llength $port_pins] registers on port paths"
if {![llength $register_pins] || ![llength $sram_pins] || ![llength $port_pins]} {
  lappend failures "a group of clock pins is empty"
}

# Read the rising clock arrival of a pin at one corner, early and late
proc arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in '$text'"
  }
  return [list $early $late]
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines {}
lappend lines [format "%-6s %-5s %-22s %8s %8s %8s %8s" corner edge "clock pins" min mean max spread]
foreach corner $kit(corners) {
  foreach group {register sram port} {
    set times($group,early) {}
    set times($group,late) {}
    foreach pin [set ${group}_pins] {
      lassign [arrival $pin $corner] early late
      lappend times($group,early) $early
      lappend times($group,late) $late
    }
  }

  # Compare the registers on port paths with the mean of all registers
  foreach edge {early late} {
    foreach {group title} {register registers sram "SRAM clock pins" port "port registers"} {
      lassign [summary $times($group,$edge)] low mean high
      lappend lines [format "%-6s %-5s %-22s %8.1f %8.1f %8.1f %8.1f" $corner $edge $title $low $mean $high [expr {$high - $low}]]
      set stats($corner,$edge,$group) [list $low $mean $high]
    }
    set mean [lindex $stats($corner,$edge,register) 1]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_pins value $times(port,$edge) {
      if {abs($value - $mean) > abs($worst)} {
        set worst [expr {$value - $mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    set verdict [expr {abs($worst) <= $window ? "within" : "OUTSIDE"}]
    lappend lines [format "%-6s %-5s port registers %+.1f ps from the mean at %s, %s %g ps" \
      $corner $edge $worst $worst_pin $verdict $window]
    if {abs($worst) > $window} {
      lappend failures [format "%s %s: %s is %+.1f ps from the mean arrival" $corner $edge $worst_pin $worst]
    }
  }
}

# Show each SRAM clock against the registers that launch into it
lappend lines "" [format "%-48s %10s %10s %8s" "SRAM (fast corner, early)" clock launch lead]
foreach pin $sram_pins {
  set cell [get_property $pin instance]
  if {[get_property $pin lib_pin_name] ne [lindex $kit(sram_clock_pins) 0]} {
    continue
  }
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $input is_clock]} {
      lappend inputs $input
    }
  }
  set launch inf
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set start_clock [get_pins -quiet [get_full_name $start]/CLK]
    if {$start_clock ne ""} {
      set launch [expr {min($launch, [lindex [arrival $start_clock fast] 0])}]
    }
  }
  set clock_arrival [lindex [arrival $pin fast] 0]
  lappend lines [format "%-48s %10.1f %10.1f %8.1f" [get_full_name $cell] $clock_arrival $launch [expr {$launch - $clock_arrival}]]
}

# Find the clock gate, or the root, above a register's clock pin
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "free-running clock"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [regsub {\.u_cell$} [$inst getName] ""]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "free-running clock"
}

# List each gated group's arrival beside its bank's
# Change gates sit beside their bank's gate, and sign-off's slack judges the paths between them.
set groups [dict create]
foreach pin $register_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    lappend failures "no database pin for [get_full_name $pin]"
    continue
  }
  dict lappend groups [gate_above $iterm] [lindex [arrival $pin slow] 0]
}
lappend lines "" [format "%-48s %8s %8s %8s %8s" "gated group (slow corner, early)" registers min mean max]
foreach gate [lsort [dict keys $groups]] {
  lassign [summary [dict get $groups $gate]] low mean high
  lappend lines [format "%-48s %8d %8.1f %8.1f %8.1f" $gate [llength [dict get $groups $gate]] $low $mean $high]
}

set report [open $report_file w]
puts $report "Clock arrivals in ps with extracted parasitics, $database"
foreach line $lines {
  puts $report $line
  puts $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "CLOCK_REPORT FAIL" : "CLOCK_REPORT PASS"}]
puts $report $verdict
close $report
puts "clock_report: wrote $report_file"
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
