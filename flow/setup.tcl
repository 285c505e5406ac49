# Layout session setup

set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(SDM_SETTINGS)]} {
  foreach settings $::env(SDM_SETTINGS) {
    source $settings
  }
} else {
  source $flow_dir/settings.tcl
}

set session_start [clock seconds]
set results_dir $::env(SDM_RESULTS)
set reports_dir $results_dir/reports
file mkdir $results_dir $reports_dir
set_thread_count $::env(SDM_THREADS)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Read technology, cells and timing libraries by corner
source $flow_dir/cells.tcl
read_cell_views
define_corners {*}$kit(corners)
foreach corner $kit(corners) {
  read_corner_libraries $corner $kit(corner_$corner)
}

proc step {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc read_constraints {} {
  foreach sdc $::env(SDM_SDC) {
    read_sdc $sdc
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Set wire values for estimates
# The kit has no resistance for M8 and M9, which carry only the supply mesh. Clock wires are
# estimated on the layer that the tree mostly takes.
proc set_parasitics {} {
  source $::kit(dir)/setRC.tcl
  set_layer_rc -layer M8 -resistance $::kit(m8_resistance)
  set_layer_rc -layer M9 -resistance $::kit(m9_resistance)
  set_wire_rc -clock -layer $::clock(wire_layer)
}

proc set_cell_limits {} {
  set_dont_use $::kit(dont_use)
  unset_dont_use $::kit(hold_cells)
}

proc load_netlist {} {
  step "read netlist $::env(SDM_NETLIST)"
  read_verilog $::env(SDM_NETLIST)
  link_design sdm
  read_constraints
  set_parasitics
  set_cell_limits
}

proc load_stage {name} {
  step "load $name"
  read_db $::results_dir/$name.odb
  read_constraints
  set_parasitics
  set_cell_limits
}

proc save_stage {name} {
  step "save $name"
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Share of SLVT among the standard cells, taps and fill left out
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Hold the SLVT share to its limit
# Repair swaps cells to SLVT freely, so once the share passes the limit the faster flavour is
# barred and power recovery trades back the slack it does not need.
proc limit_slvt {} {
  set share [slvt_share]
  puts [format "SLVT share %.1f%% (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $::kit(slvt_share)}]]
  if {$share <= $::kit(slvt_share)} {
    return
  }
  set_dont_use *_ASAP7_75t_SL
  repair_timing -recover_power 100
  set share [slvt_share]
  puts [format "SLVT share after recovery %.1f%%" [expr {100 * $share}]]
}

# Write slack, area and cell mix of a stage
proc report_stage {name} {
  step "report $name"
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set buffers 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$master getName]
    incr cells
    if {[regexp {^(SDF|DFF)} $cell]} {
      incr flops
    }
    if {[regexp {^(BUF|HB)} $cell]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [macro_instances] {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set report [open $::reports_dir/$name.rpt w]
  puts $report "stage $name"
  puts $report [format "standard cells %d (flops %d, buffers %d, SLVT %.1f%%)" \
    $cells $flops $buffers [expr {100 * [slvt_share]}]]
  puts $report [format "cell area with taps %.1f um2, macro area %.1f um2, core area %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area $utilization]
  puts $report "run time [expr {[clock seconds] - $::session_start}] s"
  foreach corner $::kit(corners) {
    puts $report [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
  set report [open $::reports_dir/$name.rpt r]
  puts [read $report]
  close $report

  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::reports_dir/$name.setup_ends.rpt
  report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 > $::reports_dir/$name.setup_path.rpt
  report_checks -path_delay min -corner fast -fields {slew cap input_pins fanout} -digits 1 > $::reports_dir/$name.hold_path.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/$name.electrical.rpt
}

# Write the netlists and parasitics of the final layout, and report it
proc write_final_views {} {
  global results_dir kit
  write_verilog $results_dir/sdm.v
  write_verilog -include_pwr_gnd $results_dir/sdm_power.v
  extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
  write_spef $results_dir/sdm.spef
  foreach corner $kit(corners) {
    read_spef -corner $corner $results_dir/sdm.spef
  }
  report_stage 9_final
}

# Describe every net by its pins, their cells and places, and its ports
# Two descriptions differ where a stage touched the net.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Name of the candidate nearest to a point, from a dictionary of names and points
# The first of equally near candidates wins.
proc nearest_candidate {candidates point} {
  lassign $point x y
  set best ""
  set best_distance inf
  dict for {name place} $candidates {
    lassign $place candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  return $best
}

# Compare the clock arrival at port registers with the mean over all registers, late and early
proc port_register_pins {} {
  set port_cells [concat \
    [get_fanout -from [get_ports $::clock(port_inputs)] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $::clock(port_outputs)] -startpoints_only -only_cells]]
  set port_pins {}
  foreach cell [lsort -unique $port_cells] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend port_pins $pin
      }
    }
  }
  return $port_pins
}

proc report_port_registers {} {
  set port_pins [port_register_pins]
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} {
      lappend register_pins $pin
    }
  }
  foreach side {max min} {
    set arrivals {}
    foreach pin $register_pins {
      lappend arrivals [get_property $pin arrival_${side}_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    set worst_name ""
    foreach pin $port_pins {
      set offset [expr {[get_property $pin arrival_${side}_rise] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name [get_full_name $pin]
      }
    }
    puts [format "%s: mean register clock arrival %.1f ps over %d registers, %d port registers, worst %+.1f ps at %s (window %g ps)" \
      $side $mean [llength $arrivals] [llength $port_pins] $worst $worst_name $::clock(port_window)]
  }
}

# Stop on what the placed design must never carry
# Every endpoint constrained, every constraint matching an object, every supply pin on its net and
# each supply net one connected grid.
proc check_design {name} {
  step "design checks"
  set problems {}

  check_setup -verbose > $::reports_dir/$name.check_setup.rpt
  if {[file size $::reports_dir/$name.check_setup.rpt]} {
    lappend problems "timing setup, see $::reports_dir/$name.check_setup.rpt"
  }

  # Read the constraints again with queries that note an empty match
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::unchecked_QUERY {*}$args]
      if {![llength $result] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $result
    }]
  }
  set status [catch {read_constraints} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$status} {
    error $message
  }
  foreach query $::unmatched {
    lappend problems "constraint matches nothing: $query"
  }

  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    lappend problems "$floating supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend problems "supply grid $net: $message"
    }
  }

  foreach problem $problems {
    puts "CHECK FAILED: $problem"
  }
  if {[llength $problems]} {
    error "$name: [llength $problems] design checks failed"
  }
  puts "$name: timing setup, constraints and supplies checked"
}
