# Floorplan

source [file join [file dirname [info script]] setup.tcl]
load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Count the standard cells at their scan flop area
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQN?x([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin_area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
}
set macro_area 0.0
foreach inst [macro_instances] {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}

# Size the core at the target utilization
step "core size"
set row_height $kit(row_height)
set site_width $kit(site_width)
set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set rows [expr {int(ceil(sqrt($core_target / $floorplan(aspect)) / $row_height))}]
if {$rows % 2} {
  incr rows
}
set sites [expr {int(ceil($core_target / ($rows * $row_height) / $site_width))}]

# Keep the outline frozen at the RTL freeze, where the settings give it
# The formula above follows the netlist's area, which moves with every change of the RTL.
if {[info exists floorplan(rows)]} {
  puts [format "outline from the formula %d rows by %d sites, frozen at %d rows by %d sites" \
    $rows $sites $floorplan(rows) $floorplan(sites)]
  set rows $floorplan(rows)
  set sites $floorplan(sites)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "standard cells %.1f um2 with scan flops (scan adds %.1f), macros %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "core at %.0f%%: %.1f um2, %d rows by %d sites, %.3f x %.3f um, utilization %.2f%%" \
  [expr {100 * $floorplan(utilization)}] $core_target $rows $sites $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Choose the bottom margin so that mirrored SRAM pins land on M4 tracks
# The M4 tracks lie at 0.012 + k * 0.048 um. An R0 macro at a multiple of 0.048 um has its pins on
# track, and its MX mirror about the core centre line does too when the core's bottom and top edges
# add up to 0.024 modulo 0.048. Each row of margin moves that sum by 0.54 um.
set margin_y $floorplan(margin)
for {set extra 0} {$extra < 4} {incr extra} {
  set sum [expr {round(1000 * (2 * $margin_y + $core_height))}]
  if {$sum % 48 == 24} {
    break
  }
  set margin_y [expr {$margin_y + $row_height}]
}
if {$sum % 48 != 24} {
  error "no bottom margin puts mirrored SRAM pins on M4 tracks"
}
set record [open $results_dir/floorplan_sizes.tcl w]
puts $record "set sizes(cell_area) $cell_area"
puts $record "set sizes(macro_area) $macro_area"
puts $record "set sizes(rows) $rows"
close $record

set core_x0 $floorplan(margin)
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $floorplan(margin)}]
set die_height [expr {$core_y1 + $margin_y}]
puts [format "die %.3f x %.3f um, margins %.2f um east and west, %.2f um north and south" \
  $die_width $die_height $floorplan(margin) $margin_y]

step "initialize floorplan"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $kit(site)
source $kit(dir)/openRoad/make_tracks.tcl

# Measure the units west of the SRAM row
# Synthesis keeps hierarchical names on registers alone, so a unit's area is taken as its share
# of the registers times the whole standard-cell area.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set register_count 0
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    incr register_count
  }
}

proc unit_area {unit patterns engines} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        incr count
        break
      }
    }
  }
  if {$count} {
    set share [expr {double($count) / $::register_count / $engines}]
    puts [format "%s: %d registers a copy, %.1f%% of all" $unit [expr {$count / $engines}] [expr {100 * $share}]]
  } else {
    set share [expr {double($::floorplan(planned_$unit)) / $::floorplan(planned_total)}]
    puts [format "%s: no register matches %s, planned share %.1f%%" $unit $patterns [expr {100 * $share}]]
  }
  return [expr {$share * $::cell_area}]
}

set density [expr {$floorplan(utilization) * $core_height}]
set west_width [expr {[unit_area west $floorplan(west_units) 1] / $density}]
set forward_width [expr {[unit_area forward $floorplan(forward_units) 2] / ($density / 2)}]
set posterior_width [expr {[unit_area posterior $floorplan(posterior_units) 2] / ($density / 2)}]

# Place the SRAM rows
# Each half holds a row flush with its outer edge: the LLR SRAM, then the four alpha SRAMs, each
# with its pin channel on its west side. Engine 1 mirrors engine 0 about the centre line.
# A macro's west edge sits on an M5 track (0.012 + k * 0.048 um). Other offsets left the router
# pin-access faults at the M4 pins of one macro in a row.
proc find_macro {pattern} {
  set found {}
  foreach inst [macro_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set sram [$db findMaster $kit(sram)]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set channel $floorplan(channel)
set row_west [expr {$core_x0 + $west_width + $forward_width}]
set row_east [expr {$row_west + 5 * ($channel + $macro_width)}]
puts [format "west strip %.1f um, forward %.1f um, SRAM row %.1f to %.1f um, posterior %.1f um, room east of the row %.1f um" \
  $west_width $forward_width $row_west $row_east $posterior_width [expr {$core_x1 - $row_east}]]
if {$row_east + $posterior_width > $core_x1} {
  puts "WARNING: the SRAM row leaves less room to the east than the posterior needs"
}

set north_y [expr {floor(1000 * ($core_y1 - $macro_height) / 48) * 0.048}]
set south_y [expr {$core_y0 + $core_y1 - $north_y - $macro_height}]
set channels {}
for {set engine 0} {$engine < 2} {incr engine} {
  set engine_pattern [lindex $floorplan(engines) $engine]
  set rams [list [find_macro $engine_pattern$floorplan(llr_ram)]]
  for {set index 0} {$index < 4} {incr index} {
    lappend rams [find_macro $engine_pattern[format $floorplan(alpha_ram) $index]]
  }
  set x $row_west
  foreach inst $rams {
    set x [expr {0.012 + round(($x + $channel - 0.012) / 0.048) * 0.048}]
    if {$engine == 0} {
      set y $north_y
      set orientation R0
      lappend channels [list [expr {$x - $channel}] $y $x $core_y1]
    } else {
      set y $south_y
      set orientation MX
      lappend channels [list [expr {$x - $channel}] $core_y0 $x [expr {$y + $macro_height}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
  }
}

# Keep logic out of the pin channels
# The global placer would fill the channels with logic and leave no room for the SRAM nets and
# their hold buffers, so the channels get soft blockages that only repair buffers enter.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

step "taps"
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

step "power grid"
source $flow_dir/pdn.tcl

step "pins"
source $flow_dir/pins.tcl

# Hold the east port registers at their pins
# Each register that drives an out_* port or takes dec_frame_start is kept in a box around its pin,
# the port strip deep and the port window to either side, so the east budget is not spent on wire.
step "east port registers"
set strip [ord::microns_to_dbu $floorplan(port_strip)]
set window [ord::microns_to_dbu $floorplan(port_window)]
set core [$block getCoreArea]
set boxes {}
foreach port [concat [get_ports out_*] [get_ports dec_*]] {
  set name [get_full_name $port]
  if {[string match out_* $name]} {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  }
  set registers {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isCore]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    continue
  }
  set pin_box [[$block findBTerm $name] getBBox]
  set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lappend boxes [list [expr {max([$core yMin], $center - $window)}] \
    [expr {min([$core yMax], $center + $window)}] $registers]
}

# Give each cluster of pins a region of its own, so that a register stays by its own pin
set clusters {}
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box low high registers
  if {[llength $clusters] && $low <= [lindex $clusters end 1]} {
    lset clusters end 1 [expr {max($high, [lindex $clusters end 1])}]
    lset clusters end 2 [concat [lindex $clusters end 2] $registers]
  } else {
    lappend clusters $box
  }
}
set index 0
set placed {}
foreach cluster $clusters {
  lassign $cluster low high registers
  set region [odb::dbRegion_create $block east_ports_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - $strip}] $low [$core xMax] $high
  set group [odb::dbGroup_create $region east_ports_$index]
  foreach inst [lsort -unique $registers] {
    if {![dict exists $placed [$inst getName]]} {
      $group addInst $inst
      dict set placed [$inst getName] 1
    }
  }
  incr index
}
puts "east port registers: [dict size $placed] in $index regions"

save_stage 1_floorplan
report_stage 1_floorplan
