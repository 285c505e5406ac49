# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set handoff_dir $::env(SDM_RESULTS)/handoff
file mkdir $handoff_dir

if {![info exists ::env(SDM_CORNER)]} {
  # Load the final layout at both corners
  set ::clock_tree_built 1
  source $flow_dir/setup.tcl
  load_stage 9_final
  foreach corner $kit(corners) {
    read_spef -corner $corner $results_dir/sdm.spef
  }

  # Write the abstract
  step "abstract"
  write_abstract_lef $handoff_dir/sdm.lef

  # Find the register nearest the mean clock arrival
  # The integrator has no copy of the helper that the constraints source, so the port delays are
  # written against this register's clock pin, which is what the helper chooses.
  step "constraints"
  set reference [lindex [at_mean_arrival clk] 3]
  set reference_name [get_full_name $reference]
  set arrivals {}
  foreach corner $kit(corners) {
    lappend arrivals [format "%s %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  puts "constraints: reference pin $reference_name, mean clock arrival [join $arrivals {, }]"

  # Write each mode with the reference pin in place of the helper
  set modes {
    sdm.sdc {constraints/sdm_func_case.sdc constraints/sdm_func.sdc}
    sdm_shift.sdc {constraints/sdm_shift.sdc}
  }
  foreach {name sources} $modes {
    set out [open $handoff_dir/$name w]
    puts $out "# Childers-SDM constraints for integration"
    puts $out "# Written by flow/abstract.tcl from [join $sources { and }]."
    foreach source $sources {
      set in [open [file join $flow_dir .. $source]]
      foreach line [split [string trimright [read $in]] "\n"] {
        if {[regexp {^source .*sdc\.tcl} $line]} {
          continue
        }
        if {[regexp {^set outside } $line]} {
          puts $out "# The register clock pin below is the one nearest the mean clock arrival"
          puts $out "# ([join $arrivals {, }])."
          continue
        }
        set line [string map [list "{*}\$outside" "-clock clk -reference_pin \[get_pins {$reference_name}\]"] $line]
        if {[string match {*$outside*} $line]} {
          error "constraints: $source has a use of outside that is not a whole argument list: $line"
        }
        puts $out $line
      }
      close $in
      puts $out ""
    }
    close $out
    puts "constraints: wrote $handoff_dir/$name"
  }

  # Read each mode back and stop on a constraint that matches nothing
  foreach {name sources} $modes {
    set ::env(SDM_SDC) $handoff_dir/$name
    check_design handoff_[file rootname $name]
  }

  # Write the netlist without fill and tap cells
  step "netlist"
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "netlist: $removed fill and tap cells left out"
  write_verilog $handoff_dir/sdm.v

} else {
  source $flow_dir/settings.tcl
  set corner $::env(SDM_CORNER)
  set results_dir $::env(SDM_RESULTS)
  set_thread_count $::env(SDM_THREADS)

  # Read the cells and the libraries of this corner alone
  # With several corners loaded, the fast view would get the slow corner's clock-to-output.
  source $flow_dir/cells.tcl
  read_cell_views
  define_corners $corner
  read_corner_libraries $corner $corner
  read_db $results_dir/9_final.odb

  # Extract the routed wires
  puts "abstract: extracting $corner"
  extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
  write_spef $handoff_dir/sdm_$corner.spef
  read_spef $handoff_dir/sdm_$corner.spef

  # Read the constraints without the port driver
  # The timing model counts an input's driving cell into every arc of that input, the clock's
  # too, and the integrator's own drivers would then be counted twice.
  set ::clock_tree_built 1
  set view_sdc $results_dir/views/sdm_func_$corner.sdc
  file mkdir [file dirname $view_sdc]
  set out [open $view_sdc w]
  foreach sdc $::env(SDM_SDC) {
    set in [open $sdc]
    foreach line [split [read $in] "\n"] {
      if {![string match set_driving_cell* $line]} {
        puts $out $line
      }
    }
    close $in
  }
  close $out
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  # Read the wires again, because the output loads came after them
  read_spef $handoff_dir/sdm_$corner.spef

  # Write the timing model
  # The writer leaves the derates out of the clock-to-output arcs, and it counts the clock tree
  # into the setup of a port whose maximum delay ignores clock latency. The model written here is
  # therefore raw, and scripts/amend_view.py mends both before the view is handed off.
  puts "abstract: writing the $corner timing model"
  set raw_lib $results_dir/views/sdm_${corner}_written.lib
  write_timing_model -library_name sdm_$corner -cell_name sdm $raw_lib

  # Find the ports under a maximum delay that ignores clock latency
  # Any other form of such a bound stops the flow, because the amendment would not cover it.
  set bounded {}
  set in [open $view_sdc]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_max_delay\M} $line] || ![string match *-ignore_clock_latency* $line]} {
      continue
    }
    set pattern {^\s*set_max_delay\s+-ignore_clock_latency\s+([0-9.]+)\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$}
    if {![regexp $pattern $line -> bound names]} {
      error "abstract: no amendment for this maximum delay: $line"
    }
    foreach port [get_ports $names] {
      lappend bounded [get_full_name $port] $bound
    }
  }
  close $in

  # Time each bounded port at every point of its setup table, as the constraint checks it
  # The port counts from the clock edge at the clock pin, as every arc of the model does.
  if {[llength [all_clocks]] != 1} {
    error "abstract: [llength [all_clocks]] clocks, one expected"
  }
  set in [open $raw_lib]
  set liberty [read $in]
  close $in
  set bounded_file $results_dir/views/sdm_${corner}_max_delay.txt
  set out [open $bounded_file w]
  puts $out "# Setup of the ports under a maximum delay at $corner, timed against it by flow/abstract.tcl"
  puts $out "# port edge clock_slew port_slew setup (ps)"
  foreach {port bound} $bounded {
    # Cut the port's setup group out of the raw model
    set start [string first "pin(\"$port\")" $liberty]
    set setup [expr {$start < 0 ? -1 : [string first "timing_type : setup_rising;" $liberty $start]}]
    set group_end [string length $liberty]
    foreach index [list [string first "pin(" $liberty [expr {$start + 1}]] [string first "timing()" $liberty $setup]] {
      if {$index >= 0 && $index < $group_end} {
        set group_end $index
      }
    }
    if {$setup < 0 || $setup > $group_end} {
      error "abstract: no setup arc on $port in $raw_lib"
    }
    set group [string range $liberty [string last "timing()" $liberty $setup] [expr {$group_end - 1}]]
    if {![regexp {related_pin : "(\w+)";\s*timing_type : setup_rising;} $group -> related]} {
      error "abstract: no clock pin on the setup arc of $port in $raw_lib"
    }
    set tables [regexp -all -inline {(rise|fall)_constraint\((\w+)\)} $group]
    if {![llength $tables]} {
      error "abstract: no setup table on $port in $raw_lib"
    }
    set_input_delay 0 -clock [all_clocks] [get_ports $port]

    foreach {match edge template} $tables {
      # Read the slews of the table's template
      set template_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);}]
      if {![regexp $template_pattern $liberty -> clock_slews port_slews]} {
        error "abstract: template $template of $port is not indexed by the clock and port slews"
      }
      set clock_slews [split $clock_slews ,]
      set port_slews [split $port_slews ,]
      puts "abstract: timing $port $edge against its maximum delay of $bound ps at [llength $clock_slews] clock and [llength $port_slews] port slews"

      # Time the port at each point
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports $related]
        foreach port_slew $port_slews {
          set_input_transition $port_slew [get_ports $port]
          set slack [get_property [get_ports $port] slack_max_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            error "abstract: no timed path from $port $edge at clock slew $clock_slew, port slew $port_slew"
          }
          puts $out [format "%s %s %s %s %.3f" $port $edge $clock_slew $port_slew [expr {$bound - $slack}]]
        }
      }
    }
  }
  close $out
  puts "abstract: wrote $bounded_file"
}
