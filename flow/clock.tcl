# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off the clock nets
# The tree builder gives macros a tree of their own that arrives far from the registers, so the
# SRAM clock pins wait outside the tree and join the register tree afterwards.
step "detach SRAM clock pins"
set srams {}
foreach inst [macro_instances] {
  set root ""
  set iterms {}
  foreach pin $kit(sram_clock_pins) {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      set root [[$iterm getNet] getName]
      $iterm disconnect
      lappend iterms $iterm
    }
  }
  if {$root ne ""} {
    lappend srams [dict create inst $inst root $root iterms $iterms]
  }
}
puts "clock: clock pins of [llength $srams] SRAMs detached"

step "clock tree"
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) \
  -sink_clustering_buffer $clock(sink_buffer) -max_skew $clock(max_skew) \
  -max_slew $clock(max_slew) -no_inverters

step "propagated clocks"
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# List the clock pins on the free-running tree below a clock net
# The walk stops at clock gates, since the SRAMs take the free-running clock. Any of these pins
# can tap the tree for an SRAM.
proc tree_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $net "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# Find the earliest register that launches into an SRAM
proc launch_arrival {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set earliest inf
  foreach cell [get_fanin -to $pins -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      set earliest [expr {min($earliest, [get_property $clock_pin arrival_min_rise])}]
    }
  }
  return $earliest
}

proc pin_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Pick the tree pin whose arrival, with the SRAM branch's own delay, comes nearest the target
# Among the pins predicted within the tolerance the nearest one wins, which keeps the new wire on
# the tree short and the branch delay close to the estimate.
proc choose_tap {pins x y target delay slope tried} {
  set best {}
  set best_score inf
  foreach entry $pins {
    lassign $entry net pin pin_x pin_y
    set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    if {$distance > $::clock(sram_reach) || [$net getName] in $tried} {
      continue
    }
    if {![dict exists $::pin_arrival $pin]} {
      dict set ::pin_arrival $pin [early_arrival $pin]
    }
    set arrival [dict get $::pin_arrival $pin]
    set error [expr {abs($arrival + $delay + $slope * $distance - $target)}]
    set score [expr {$error <= $::clock(sram_tolerance) ? $distance : 1e6 + $error}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net $pin $arrival $distance]
    }
  }
  return $best
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer beside its clock pins, fed from a nearby point of the free-running tree.
# The point is chosen so that the SRAM clock arrives the lead ahead of the earliest register that
# launches into it, because every SRAM input has 50 ps of hold. The branch delay is first
# estimated, then measured, and an SRAM off target moves to another net of the tree.
step "attach SRAM clock pins"
set tap_pins [tree_pins [$block findNet [dict get [lindex $srams 0] root]]]
set pin_arrival {}
puts "clock: [llength $tap_pins] pins on the free-running tree"

set buffer_master [$db findMaster $clock(sram_buffer)]
set delay $clock(sram_buffer_delay)
set slope $clock(sram_wire_delay)
set index 0
foreach sram $srams {
  set inst [dict get $sram inst]
  set target [expr {[launch_arrival $inst] - $clock(sram_lead)}]
  lassign [pin_center [dict get $sram iterms]] x y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block [$inst getName]_clock]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach iterm [dict get $sram iterms] {
    $iterm connect $branch
  }
  $buffer setLocation [expr {$x - 2 * [$buffer_master getWidth]}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set sram buffer $buffer
  dict set sram target $target
  dict set sram x $x
  dict set sram y $y
  dict set sram tried {}
  lset srams $index $sram
  incr index
}

for {set round 1} {$round <= $clock(sram_rounds)} {incr round} {
  set moved 0
  set index 0
  foreach sram $srams {
    if {[dict exists $sram arrival] && abs([dict get $sram arrival] - [dict get $sram target]) <= $clock(sram_tolerance)} {
      incr index
      continue
    }
    set tap [choose_tap $tap_pins [dict get $sram x] [dict get $sram y] [dict get $sram target] $delay $slope [dict get $sram tried]]
    if {![llength $tap] && ![dict exists $sram tap]} {
      error "no pin of the free-running tree within $clock(sram_reach) um of [[dict get $sram inst] getName]"
    }
    if {![llength $tap]} {
      incr index
      continue
    }
    lassign $tap net pin arrival distance
    set input [[dict get $sram buffer] findITerm A]
    $input disconnect
    $input connect $net
    dict set sram tap $pin
    dict set sram tap_arrival $arrival
    dict set sram distance $distance
    dict lappend sram tried [$net getName]
    lset srams $index $sram
    incr moved
    incr index
  }
  if {!$moved} {
    break
  }

  # Measure the arrivals and refit the branch delay over every SRAM
  estimate_parasitics -placement
  set pin_arrival {}
  set sum_distance 0.0
  set sum_delay 0.0
  set sum_square 0.0
  set sum_product 0.0
  set index 0
  foreach sram $srams {
    set arrival [early_arrival [[dict get $sram inst] getName]/[lindex $kit(sram_clock_pins) 0]]
    dict set sram arrival $arrival
    lset srams $index $sram
    set measured [expr {$arrival - [early_arrival [dict get $sram tap]]}]
    set distance [dict get $sram distance]
    set sum_distance [expr {$sum_distance + $distance}]
    set sum_delay [expr {$sum_delay + $measured}]
    set sum_square [expr {$sum_square + $distance * $distance}]
    set sum_product [expr {$sum_product + $distance * $measured}]
    incr index
  }
  set count [llength $srams]
  set spread [expr {$count * $sum_square - $sum_distance * $sum_distance}]
  if {$spread > 1e-6} {
    set slope [expr {max(0.0, ($count * $sum_product - $sum_distance * $sum_delay) / $spread)}]
  }
  set delay [expr {($sum_delay - $slope * $sum_distance) / $count}]
  puts [format "clock: round %d moved %d SRAM taps, branch delay %.1f ps + %.2f ps/um" $round $moved $delay $slope]
}

set off_target 0
foreach sram $srams {
  set error [expr {[dict get $sram arrival] - [dict get $sram target]}]
  if {abs($error) > $clock(sram_tolerance)} {
    incr off_target
  }
  puts [format "clock: %s on %s (%.1f um), arrives %.1f ps, target %.1f ps, %+.1f ps" \
    [[dict get $sram inst] getName] [dict get $sram tap] [dict get $sram distance] \
    [dict get $sram arrival] [dict get $sram target] $error]
}
if {$off_target} {
  puts "WARNING: $off_target SRAM clocks are outside $clock(sram_tolerance) ps of their target"
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -corner fast

# Feed the leaves of the port registers from the mean arrival
# The clock enters at the middle of the west edge, so the east port registers hang on the longest
# branch, where the tree leaves them anywhere within its skew limit (+28.6 ps in the derivative of
# release 1.1). Each cell that takes port registers off the free-running tree, a leaf buffer or a
# clock gate, is fed from another point of the tree where its registers are more than the target
# off the mean register arrival, chosen as for the SRAMs.
step "port register leaves"

# Find the clock pins of a buffer or clock gate
proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Find the cell that drives a register's clock pin straight from the free-running tree
# This is a leaf buffer, or a clock gate that drives its registers without buffers. A register
# further down a gated tree is left where it is, since moving its gate would move the whole bank.
proc tree_leaf {net free_nets} {
  set start $net
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [[$inst findITerm [clock_input $inst]] getNet]
    if {$input eq "NULL"} {
      return ""
    }
    if {[dict exists $free_nets [$input getName]]} {
      return [expr {$net eq $start ? [$inst getName] : ""}]
    }
    set net $input
  }
  return ""
}
estimate_parasitics -placement
set free_nets {}
foreach entry $tap_pins {
  dict set free_nets [[lindex $entry 0] getName] 1
}
# Measure how far the port registers of each such cell lie from the mean register arrival
proc port_offsets {free_nets} {
  set block [ord::get_db_block]
  set register_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  set leaves {}
  foreach pin [port_register_pins] {
    set leaf [tree_leaf [[$block findITerm [get_full_name $pin]] getNet] $free_nets]
    if {$leaf ne ""} {
      dict lappend leaves $leaf [get_property $pin arrival_max_rise]
    }
  }
  set offsets {}
  dict for {leaf arrivals} $leaves {
    dict set offsets $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  }
  return $offsets
}

# Move each cell off target, then keep only the moves that brought its registers nearer the mean
set settled {}
for {set round 1} {$round <= $clock(port_rounds)} {incr round} {
  set offsets [port_offsets $free_nets]
  set moves {}
  dict for {leaf offset} $offsets {
    if {abs($offset) <= $clock(port_target) || [dict exists $settled $leaf]} {
      continue
    }
    set inst [$block findInst $leaf]
    set input [$inst findITerm [clock_input $inst]]
    set own [[$inst findITerm [clock_output $inst]] getNet]
    set target [expr {[get_property [get_pins $leaf/[clock_input $inst]] arrival_max_rise] - $offset}]
    lassign [$inst getLocation] x y
    set best {}
    set best_score inf
    foreach entry $tap_pins {
      lassign $entry net pin pin_x pin_y
      if {$net eq $own || $net eq [$input getNet]} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
      if {$distance > $clock(sram_reach)} {
        continue
      }
      set error [expr {abs([get_property [get_pins $pin] arrival_max_rise] + $clock(sram_wire_delay) * $distance - $target)}]
      set score [expr {$error <= $clock(sram_tolerance) ? $distance : 1e6 + $error}]
      if {$score < $best_score} {
        set best_score $score
        set best $net
      }
    }
    if {$best eq "" || $best_score >= 1e6} {
      puts [format "clock: %s of port registers stays, %+.1f ps off the mean, no point of the tree fits" $leaf $offset]
      dict set settled $leaf 1
      continue
    }
    dict set moves $leaf [list [$input getNet] $offset]
    $input disconnect
    $input connect $best
  }
  if {![dict size $moves]} {
    break
  }
  estimate_parasitics -placement
  set after [port_offsets $free_nets]
  set reverted 0
  dict for {leaf move} $moves {
    lassign $move old_net offset
    set now [expr {[dict exists $after $leaf] ? [dict get $after $leaf] : $offset}]
    if {abs($now) < abs($offset)} {
      puts [format "clock: %s of port registers moved from %+.1f to %+.1f ps off the mean" $leaf $offset $now]
      continue
    }
    set input [[$block findInst $leaf] findITerm [clock_input [$block findInst $leaf]]]
    $input disconnect
    $input connect $old_net
    dict set settled $leaf 1
    incr reverted
    puts [format "clock: %s of port registers stays, %+.1f ps off the mean (%+.1f ps when moved)" $leaf $offset $now]
  }
  if {$reverted} {
    estimate_parasitics -placement
  }
}

step "repair after the tree"
repair_timing -setup -setup_margin $repair(setup_margin) -skip_gate_cloning
repair_timing -hold -hold_margin $repair(hold_margin)
limit_slvt
detailed_placement
check_placement -verbose

step "port register arrivals"
report_port_registers

estimate_parasitics -placement
save_stage 5_clock
report_stage 5_clock
