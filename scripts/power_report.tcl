# Workload power report

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
foreach settings [expr {[info exists ::env(SDM_SETTINGS)] ? $::env(SDM_SETTINGS) : "$flow_dir/settings.tcl"}] {
  source $settings
}
set results_dir $::env(SDM_RESULTS)
set_thread_count $::env(SDM_THREADS)
set session_start [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc step {text} {
  puts "power_report: [clock format [clock seconds] -format %H:%M:%S] $text"
  flush stdout
}

proc stop {message} {
  puts "power_report: $message"
  puts "POWER_REPORT FAIL"
  exit 1
}

set stage [setting POWER_STAGE final]
set stage_databases {place 4_place clock 5_clock global_route 6_global_route final 9_final}
if {![dict exists $stage_databases $stage]} {
  stop "unknown stage $stage, expected one of [dict keys $stage_databases]"
}
set database $results_dir/[dict get $stage_databases $stage].odb
set saif_file [setting POWER_SAIF $results_dir/power/$stage/window.saif]
set scope [setting POWER_SCOPE power_window/bench/dut]
set sdc_files [setting POWER_SDC [setting SDM_SDC ""]]
set report_file [setting POWER_REPORT $results_dir/reports/power_report.rpt]
set commit [setting POWER_COMMIT unknown]
set test [setting POWER_TEST test=workload]
set window [setting POWER_WINDOW ""]
set steady [setting POWER_STEADY ""]
set macro_extra [setting POWER_MACRO_MW ""]
set min_coverage 0.90
file delete $report_file

# Take the hand-off's typical extraction, written in a session with the TT libraries, or the
# flow's own where there is no hand-off
if {$stage eq "final"} {
  set spef [setting POWER_SPEF ""]
  if {$spef eq ""} {
    set spef $results_dir/handoff/sdm_TT.spef
    if {![file readable $spef]} {
      set spef $results_dir/sdm.spef
    }
  }
  set parasitics $spef
} else {
  set parasitics "estimated from the [string map {_ " "} $stage] stage"
}
foreach file [concat $database $saif_file $sdc_files [expr {$stage eq "final" ? $spef : ""}]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {![llength $sdc_files]} {
  stop "no constraints given"
}
if {[llength $window] != 2 || [llength $steady] != 2} {
  stop "POWER_WINDOW and POWER_STEADY must each give a start and an end in ns"
}

# Read the typical corner
step "reading the TT libraries"
source $flow_dir/cells.tcl
define_corners typical
read_corner_libraries typical TT

step "reading $database"
read_db $database
set block [ord::get_db_block]
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  stop "the constraints define [llength $clocks] clocks, the report takes exactly one"
}
set clock_name [get_full_name [lindex $clocks 0]]
set period_ps [get_property [lindex $clocks 0] period]
set cycles [expr {([lindex $window 1] - [lindex $window 0]) * 1000.0 / $period_ps}]

# Read or estimate the wires
if {$stage eq "final"} {
  step "reading $spef"
  read_spef $spef
} else {
  step "estimating the wires of the $stage stage"
  source $kit(dir)/setRC.tcl
  set_layer_rc -layer M8 -resistance $kit(m8_resistance)
  set_layer_rc -layer M9 -resistance $kit(m9_resistance)
  set_wire_rc -clock -layer $clock(wire_layer)
  estimate_parasitics [expr {$stage eq "global_route" ? "-global_routing" : "-placement"}]
}

# Read the activity and count what it covers
step "reading $saif_file under $scope"
if {[catch {read_saif -scope $scope $saif_file} message]} {
  stop "cannot read the activity: $message"
}
sta::redirect_string_begin
report_activity_annotation
set annotation_text [sta::redirect_string_end]
set sources {}
foreach line [split $annotation_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    stop "unparsed line of the annotation report: $line"
  }
  dict set sources $source $count
}
set annotated_pins [expr {[dict exists $sources saif] ? [dict get $sources saif] : 0}]
set all_pins [tcl::mathop::+ 0 {*}[dict values $sources]]
set coverage [expr {$all_pins ? double($annotated_pins) / $all_pins : 0.0}]
step [format "%d of %d pins annotated from the SAIF (%.1f%%)" $annotated_pins $all_pins [expr {100 * $coverage}]]
if {$coverage < $min_coverage} {
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set unannotated [lrange [split [sta::redirect_string_end] "\n"] 0 12]
  puts [join $unannotated "\n"]
  stop [format "the SAIF annotates %.1f%% of the pins, less than %.0f%% (scope %s)" \
    [expr {100 * $coverage}] [expr {100 * $min_coverage}] $scope]
}

# Sort the cells
step "sorting the cells"
set cell_pins 0
set ids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set id [$inst getId]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$master isBlock]} {
    set kind($id) sram
  } elseif {[string match ICG* $cell]} {
    set kind($id) gate
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind($id) register
  } else {
    set kind($id) logic
  }
  lappend ids $id
  set instance($id) $inst
  set inst_name($id) $name
  set inst_cell($id) $cell
  set inputs($id) {}
  set outputs($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr cell_pins
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver([$net getId]) $id
      lappend outputs($id) $net
    } else {
      lappend inputs($id) [list [$net getId] $pin]
    }
  }
}
puts "power_report: [llength $ids] cells with signal pins, $cell_pins cell pins on nets"

# Trace the clock tree from the clock port
# Buffers and inverters on a clock net belong to the tree, and a clock gate starts a gated
# branch. Every other pin on a clock net is a sink.
step "tracing the clock tree"
set clock_port [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  stop "no net on the clock port $clock_port"
}
set roots [list $clock_port]
set sinks {}
set root_net($clock_port) [[$clock_bterm getNet] getName]
set root_gate($clock_port) ""
set queue [list [list [$clock_bterm getNet] $clock_port]]
set seen_nets {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net root
  if {[dict exists $seen_nets [$net getId]]} {
    continue
  }
  dict set seen_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set id [[$iterm getInst] getId]
    if {![info exists kind($id)]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$kind($id) eq "gate" && $pin eq "CLK"} {
      set gate_name $inst_name($id)
      lappend roots $gate_name
      set root_gate($gate_name) $id
      set root_net($gate_name) ""
      foreach net_out $outputs($id) {
        set root_net($gate_name) [string map {\\ {}} [$net_out getName]]
        lappend queue [list $net_out $gate_name]
      }
    } elseif {$kind($id) eq "logic" && [regexp {^(BUF|HB|INV|CKINV)} $inst_cell($id)]} {
      set kind($id) clock
      set clock_root($id) $root
      foreach net_out $outputs($id) {
        lappend queue [list $net_out $root]
      }
    } else {
      dict lappend sinks $root $id
    }
  }
}
foreach id $ids {
  if {$kind($id) eq "gate"} {
    set kind($id) clock
  }
}

# Name the units
proc unit_of {name} {
  if {[regexp {^(?:g_lane_[0-9]+\.)?u_engine_([0-9]+)\.([^.]+)} $name -> engine part]} {
    switch -regexp -- $part {
      {^u_forward$} {set unit forward}
      {^u_backward$} {set unit backward}
      {^u_posterior$} {set unit posterior}
      {^u_(fwd|bwd)_branch$} {set unit branch}
      {^u_schedule$} {set unit schedule}
      {^u_(alpha_ram_[0-9]+|llr_ram)$} {set unit memories}
      default {set unit registers}
    }
    return "engine $engine $unit"
  }
  if {[regexp {^u_(input|parser|output)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc register_group {name} {
  regsub {_clone_[0-9]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub {^g_lane_[0-9]+\.} $name {} name
  regsub {^u_engine_[0-9]+\.} $name {u_engine_X.} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# Give each clock gate the unit that most of its registers belong to
foreach root [lrange $roots 1 end] {
  set votes {}
  foreach sink [expr {[dict exists $sinks $root] ? [dict get $sinks $root] : {}}] {
    dict incr votes [unit_of $inst_name($sink)]
  }
  set best ""
  set best_count 0
  dict for {vote_unit count} $votes {
    if {$count > $best_count} {
      set best $vote_unit
      set best_count $count
    }
  }
  set gate_unit($root) [expr {$best eq "" ? [unit_of $root] : $best}]
}

# Give each combinational cell the unit of the nearest endpoint in its fan-out
# A breadth-first search runs backwards from every register, SRAM input, clock-gate enable and
# output port at once, so a cell is reached first from the endpoint fewest cells away.
step "tracing the fan-out of the combinational cells"
set queue {}
foreach id $ids {
  switch $kind($id) {
    register {
      set cell_unit($id) [unit_of $inst_name($id)]
      set register_of($id) [register_group $inst_name($id)]
      lappend queue $id
    }
    sram {
      set cell_unit($id) [unit_of $inst_name($id)]
      set register_of($id) "[register_group $inst_name($id)] (SRAM)"
      lappend queue $id
    }
  }
}
foreach root [lrange $roots 1 end] {
  set id $root_gate($root)
  set endpoint_unit($id) $gate_unit($root)
  set endpoint_group($id) "$root (clock gate)"
  lappend queue $id
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net_id [[$bterm getNet] getId]
  if {[info exists driver($net_id)]} {
    set id $driver($net_id)
    if {$kind($id) eq "logic" && ![info exists cell_unit($id)]} {
      set cell_unit($id) top
      set register_of($id) "output ports"
      lappend queue $id
    }
  }
}
set clock_pins [concat CLK $kit(sram_clock_pins)]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set id [lindex $queue $index]
  if {[info exists endpoint_unit($id)]} {
    set from_unit $endpoint_unit($id)
    set from_group $endpoint_group($id)
  } else {
    set from_unit $cell_unit($id)
    set from_group $register_of($id)
  }
  foreach input $inputs($id) {
    lassign $input net_id pin
    if {$pin in $clock_pins && $kind($id) ne "logic"} {
      continue
    }
    if {![info exists driver($net_id)]} {
      continue
    }
    set source $driver($net_id)
    if {$kind($source) eq "logic" && ![info exists cell_unit($source)]} {
      set cell_unit($source) $from_unit
      set register_of($source) $from_group
      lappend queue $source
    }
  }
}
set unreached 0
foreach id $ids {
  if {$kind($id) eq "logic" && ![info exists cell_unit($id)]} {
    set cell_unit($id) unassigned
    set register_of($id) unassigned
    incr unreached
  }
}
puts "power_report: $unreached combinational cells reach no endpoint"

# Take the power of every cell
step "power of [llength $ids] cells"
set power_groups {registers clock combinational sram}
set group_title(registers) "registers"
set group_title(clock) "clock tree"
set group_title(combinational) "combinational"
set group_title(sram) "SRAMs (Liberty)"
foreach power_group $power_groups {
  set group_sum($power_group) {0.0 0.0 0.0 0.0}
  set group_cells($power_group) 0
}
proc add {sums values} {
  set result {}
  foreach sum $sums value $values {
    lappend result [expr {$sum + $value}]
  }
  return $result
}
foreach id $ids {
  set values [sta::instance_power [sta::db_inst_to_sta $instance($id)]]
  set cell_power($id) [lindex $values 3]
  switch $kind($id) {
    register {set power_group registers}
    clock {set power_group clock}
    sram {set power_group sram}
    default {set power_group combinational}
  }
  set cell_group($id) $power_group
  set group_sum($power_group) [add $group_sum($power_group) $values]
  incr group_cells($power_group)
}

# Add the SRAM power that the Liberty view leaves out, as the specification states it
set sram_extra_w 0.0
set sram_extra_text "none given"
if {$macro_extra ne ""} {
  if {[llength $macro_extra] % 2} {
    stop "POWER_MACRO_MW must pair each macro with its power in mW: $macro_extra"
  }
  set parts {}
  foreach {macro milliwatts} $macro_extra {
    set count 0
    foreach id $ids {
      if {$kind($id) eq "sram" && $inst_cell($id) eq $macro} {
        incr count
        set previous [expr {[info exists unit_sram_extra($cell_unit($id))] ? $unit_sram_extra($cell_unit($id)) : 0.0}]
        set unit_sram_extra($cell_unit($id)) [expr {$previous + $milliwatts * 1e-3}]
      }
    }
    set sram_extra_w [expr {$sram_extra_w + $count * $milliwatts * 1e-3}]
    lappend parts "$count x $milliwatts mW ($macro)"
  }
  set sram_extra_text [join $parts ", "]
}

# Compare the sum of the cells with the router's own total
sta::redirect_string_begin
report_power -format json -digits 9
set power_json [sta::redirect_string_end]
set number {([-+0-9.eE]+)}
foreach name {Sequential Combinational Clock Macro Pad Total} {
  set pattern [format {"%s": .\s*"internal": %s,\s*"switching": %s,\s*"leakage": %s,\s*"total": %s} \
    $name $number $number $number $number]
  if {![regexp $pattern $power_json -> internal switching leakage total]} {
    stop "no $name group in the router's power report"
  }
  set tool_group($name) [list $internal $switching $leakage $total]
}
set cells_total 0.0
foreach power_group $power_groups {
  set cells_total [expr {$cells_total + [lindex $group_sum($power_group) 3]}]
}
set tool_total [lindex $tool_group(Total) 3]
if {abs($cells_total - $tool_total) > 1e-3 * $tool_total} {
  stop [format "the cells sum to %.3f mW, the router's total is %.3f mW" [expr {1e3 * $cells_total}] [expr {1e3 * $tool_total}]]
}

# Sum by unit and by register group
step "sums by unit and register group"
set unit_names {}
foreach engine {0 1} {
  foreach part {forward backward posterior branch schedule registers memories} {
    lappend unit_names "engine $engine $part"
  }
}
lappend unit_names input parser output top unassigned
foreach name $unit_names {
  set unit_flops($name) 0
  set unit_cells($name) 0
  foreach power_group {registers combinational sram} {
    set unit_power($name,$power_group) 0.0
  }
}
foreach id $ids {
  if {$kind($id) eq "clock"} {
    continue
  }
  set name $cell_unit($id)
  if {![info exists unit_cells($name)]} {
    stop "cell $inst_name($id) is in no known unit ($name)"
  }
  incr unit_cells($name)
  if {$kind($id) eq "register"} {
    incr unit_flops($name)
  }
  set unit_power($name,$cell_group($id)) [expr {$unit_power($name,$cell_group($id)) + $cell_power($id)}]
}

# Check that the units and the clock tree add up to the total
set units_total [expr {$sram_extra_w + [lindex $group_sum(clock) 3]}]
foreach name $unit_names {
  foreach power_group {registers combinational sram} {
    set units_total [expr {$units_total + $unit_power($name,$power_group)}]
  }
}
if {abs($units_total - $cells_total - $sram_extra_w) > 1e-6 * $cells_total} {
  stop [format "the units and the clock tree sum to %.3f mW, the cells to %.3f mW" \
    [expr {1e3 * $units_total}] [expr {1e3 * ($cells_total + $sram_extra_w)}]]
}

set register_groups {}
foreach id $ids {
  if {$kind($id) eq "clock" || $cell_unit($id) eq "unassigned"} {
    continue
  }
  set name $register_of($id)
  if {![dict exists $register_groups $name]} {
    dict set register_groups $name {flops 0 flop_power 0.0 logic_power 0.0 toggles 0.0 sampled 0 unit_name ""}
  }
  if {$kind($id) eq "register"} {
    dict with register_groups $name {
      incr flops
      set flop_power [expr {$flop_power + $cell_power($id)}]
      regsub {^engine [0-9]+} $cell_unit($id) {engine X} unit_name
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $instance($id)] -filter "direction == output"] {
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "saif"} {
        dict with register_groups $name {
          set toggles [expr {$toggles + $density * $period_ps * 1e-12}]
          incr sampled
        }
      }
    }
  } else {
    dict with register_groups $name {
      set logic_power [expr {$logic_power + $cell_power($id)}]
    }
  }
}

# Sum the clock tree by gated clock
foreach root $roots {
  set root_cells($root) 0
  set root_power($root) 0.0
}
foreach id $ids {
  if {$kind($id) ne "clock"} {
    continue
  }
  if {[info exists root_gate($inst_name($id))]} {
    set root $inst_name($id)
  } elseif {[info exists clock_root($id)]} {
    set root $clock_root($id)
  } else {
    set root unreached
  }
  if {![info exists root_cells($root)]} {
    set root_cells($root) 0
    set root_power($root) 0.0
    set root_net($root) -
  }
  incr root_cells($root)
  set root_power($root) [expr {$root_power($root) + $cell_power($id)}]
}

# Write the report
step "writing $report_file"
proc mw {watts} {
  return [format "%.3f" [expr {1e3 * $watts}]]
}
set lines {}
set database_date [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
lappend lines "# Generated by scripts/power_report.tcl through make power-report, do not edit"
lappend lines "# Database $database of $database_date, at commit $commit"
lappend lines "# Parasitics $parasitics"
lappend lines [format "# Activity %s (%s, scope %s), %.0f clock periods from %s to %s ns" \
  $saif_file $test $scope $cycles {*}$window]
lappend lines [format "# The bench's steady window runs from %s to %s ns. Each end of the activity window is a quarter period later, so that every edge in it is counted with the register updates that it causes." {*}$steady]
lappend lines [format "# Typical corner (TT Liberty), clock %s at %.0f ps from %s" $clock_name $period_ps [join $sdc_files ", "]]
lappend lines ""

set sections {}

proc section_annotation {} {
  global sources all_pins annotated_pins coverage cell_pins min_coverage
  set out {}
  lappend out "Activity annotation"
  lappend out [format "  %-34s %10d" "pins counted by the router" $all_pins]
  dict for {source count} $sources {
    set title [expr {$source eq "saif" ? "from the SAIF" : ($source eq "unannotated" ? "propagated (no activity of their own)" : $source)}]
    lappend out [format "  %-34s %10d %6.1f%%" $title $count [expr {100.0 * $count / $all_pins}]]
  }
  lappend out [format "  %-34s %10d" "cell pins on nets in the database" $cell_pins]
  lappend out [format "  Coverage %.1f%%, at least %.0f%% required" [expr {100 * $coverage}] [expr {100 * $min_coverage}]]
  return $out
}
lappend sections annotation

proc section_totals {} {
  global sram_extra_w tool_group
  set total [expr {[lindex $tool_group(Total) 3] + $sram_extra_w}]
  set leakage [lindex $tool_group(Total) 2]
  set out {}
  lappend out "Totals (mW), grouped as the router's power report groups them"
  foreach {title value} [list \
      "total" $total \
      "SRAMs (macro)" [expr {[lindex $tool_group(Macro) 3] + $sram_extra_w}] \
      "logic (total less SRAMs)" [expr {$total - [lindex $tool_group(Macro) 3] - $sram_extra_w}] \
      "sequential" [lindex $tool_group(Sequential) 3] \
      "combinational" [lindex $tool_group(Combinational) 3] \
      "clock" [lindex $tool_group(Clock) 3] \
      "leakage" $leakage] {
    lappend out [format "  %-28s %10s" $title [mw $value]]
  }
  return $out
}
lappend sections totals

proc section_groups {} {
  global power_groups group_title group_sum group_cells sram_extra_w sram_extra_text
  set out {}
  lappend out "Power by group (mW)"
  lappend out [format "  %-36s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
  set total [expr {$sram_extra_w}]
  foreach power_group $power_groups {
    set total [expr {$total + [lindex $group_sum($power_group) 3]}]
  }
  set sums {0.0 0.0 0.0 0.0}
  foreach power_group $power_groups {
    lassign $group_sum($power_group) internal switching leakage group_total
    lappend out [format "  %-36s %7d %10s %10s %10s %10s %6.1f%%" $group_title($power_group) $group_cells($power_group) \
      [mw $internal] [mw $switching] [mw $leakage] [mw $group_total] [expr {100 * $group_total / $total}]]
    set sums [add $sums $group_sum($power_group)]
  }
  lappend out [format "  %-36s %7s %10s %10s %10s %10s %6.1f%%" "SRAM arrays (specification)" "" "" "" "" \
    [mw $sram_extra_w] [expr {100 * $sram_extra_w / $total}]]
  lappend out [format "  %-36s %7s %10s %10s %10s %10s" total "" [mw [lindex $sums 0]] [mw [lindex $sums 1]] \
    [mw [lindex $sums 2]] [mw $total]]
  lappend out "  Registers are the flops, the clock tree its buffers, inverters and clock gates. The SRAM"
  lappend out "  arrays add the power that the Liberty view of the register file leaves out: $sram_extra_text."
  return $out
}
lappend sections groups

proc section_units {} {
  global unit_names unit_flops unit_cells unit_power unit_sram_extra
  set out {}
  lappend out "Power by unit (mW), clock tree left out"
  lappend out [format "  %-26s %6s %7s %10s %10s %10s %10s" unit flops cells registers combin. SRAMs total]
  foreach name $unit_names {
    if {$unit_cells($name) == 0 && $name eq "unassigned"} {
      continue
    }
    set sram $unit_power($name,sram)
    if {[info exists unit_sram_extra($name)]} {
      set sram [expr {$sram + $unit_sram_extra($name)}]
    }
    set total [expr {$unit_power($name,registers) + $unit_power($name,combinational) + $sram}]
    lappend out [format "  %-26s %6d %7d %10s %10s %10s %10s" $name $unit_flops($name) $unit_cells($name) \
      [mw $unit_power($name,registers)] [mw $unit_power($name,combinational)] [mw $sram] [mw $total]]
  }
  lappend out "  A combinational cell counts in the unit of the nearest register, SRAM input, clock-gate"
  lappend out "  enable or output port in its fan-out. A search runs backwards from all of them at once, and"
  lappend out "  on a tie the endpoint found first in the database's order wins. A clock gate's enable logic"
  lappend out "  counts in the unit of most of the registers that the gate clocks, and output port drivers"
  lappend out "  count in top, with the synchronizer and the top-level registers."
  return $out
}
lappend sections units

proc section_registers {} {
  global register_groups cycles
  set rows {}
  dict for {name values} $register_groups {
    dict with values {
      if {$flops == 0} {
        continue
      }
      lappend rows [list $name $unit_name $flops $flop_power $logic_power [expr {$flop_power + $logic_power}] \
        [expr {$sampled ? $toggles / $sampled : -1}]]
    }
  }
  set rows [lsort -real -decreasing -index 5 $rows]
  set out {}
  lappend out "Register groups, the 40 of highest power (mW), of [llength $rows]"
  lappend out [format "  %-50s %-20s %6s %9s %9s %9s %8s" "register group" unit flops flops logic total toggling]
  foreach row [lrange $rows 0 39] {
    lassign $row name unit_name flops flop_power logic_power total share
    lappend out [format "  %-50s %-20s %6d %9s %9s %9s %8s" $name $unit_name $flops [mw $flop_power] \
      [mw $logic_power] [mw $total] [expr {$share < 0 ? "n/a" : [format "%.1f%%" [expr {100 * $share}]]}]]
  }
  lappend out [format "  Logic is the combinational power counted to the group by the rule above. Toggling is the mean"]
  lappend out [format "  share of the %.0f cycles in which a flop's output changes, from its SAIF toggle count." $cycles]
  return $out
}
lappend sections registers

proc section_clock {} {
  global roots root_net root_cells root_power gate_unit sinks
  set out {}
  lappend out "Clock tree by gated clock (mW)"
  lappend out [format "  %-40s %-22s %-20s %6s %6s %9s" root "clock net" unit cells sinks power]
  foreach root [concat $roots [expr {[info exists root_cells(unreached)] ? "unreached" : ""}]] {
    set unit_name [expr {[info exists gate_unit($root)] ? $gate_unit($root) : "-"}]
    set sink_count [expr {[dict exists $sinks $root] ? [llength [dict get $sinks $root]] : 0}]
    lappend out [format "  %-40s %-22s %-20s %6d %6d %9s" $root $root_net($root) $unit_name $root_cells($root) \
      $sink_count [mw $root_power($root)]]
  }
  lappend out "  Each buffer counts under the nearest clock gate above it, a gate under itself."
  return $out
}
lappend sections clock

set failures {}
foreach section $sections {
  if {[catch {section_$section} section_lines]} {
    lappend failures "section $section could not be written: $section_lines"
    continue
  }
  lappend lines {*}$section_lines ""
}
lappend lines "Run time [expr {[clock seconds] - $session_start}] s"
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "POWER_REPORT FAIL" : "POWER_REPORT PASS"}]
lappend lines $verdict

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "power_report: wrote $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
