# Engineering change

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_route
set block [ord::get_db_block]
set spef $results_dir/8_eco.spef

# Run the change scripts in their listed order
foreach script $eco(scripts) {
  step "change [file tail $script]"
  source $script
}

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::kit(dir)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::kit(corners) {
    read_spef -corner $corner $spef
  }
}

# Count what sign-off would fail on, with extracted parasitics
proc timing_faults {} {
  set faults [dict create \
    setup [expr {min(0, [worst_slack -max -corner slow])}] \
    hold_fast [expr {min(0, [worst_slack -min -corner fast])}] \
    hold_slow [expr {min(0, [worst_slack -min -corner slow])}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts "eco: [join [lmap {name value} $faults {format {%s %s} $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]}] {, }]"
  set count 0
  dict for {name value} $faults {
    if {$value != 0} {
      incr count
    }
  }
  return $count
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the changed cells and route again the nets that changed
# Cells that the change left alone are locked while new and resized cells are legalized, and only
# the nets whose pins changed or moved lose their wires and are routed again.
proc route_changes {before masters round} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set after [net_signatures]
  set touched 0
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $round touched $touched nets"
  global_route -end_incremental -congestion_report_file $::reports_dir/congestion_eco.rpt

  step "detailed route, $round"
  detailed_route -output_drc $::reports_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $::route(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $::route(signal_layers) -] 1]
}

# Repair on the routed design until sign-off's faults are gone
# The database is saved ahead of each extraction, which drops the router's patches.
for {set round 1} {$round <= $eco(rounds) + 1} {incr round} {
  save_stage 8_eco
  step "extract, round $round"
  read_extraction $spef
  if {![timing_faults]} {
    break
  }
  if {$round > $eco(rounds)} {
    puts "WARNING: eco: faults are left after $eco(rounds) rounds"
    break
  }
  set before [net_signatures]
  set masters [cell_masters]

  step "repair, round $round"
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco(setup_margin) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $eco(hold_margin)
  limit_slvt
  route_changes $before $masters "round $round"
}
puts "eco: [expr {$round - 1}] repair rounds"
report_stage 8_eco
