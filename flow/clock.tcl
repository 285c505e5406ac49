# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off the clock nets
# The tree builder gives macros a tree of their own that arrives far from the registers, so the
# SRAM clock pins wait outside the tree and join a register branch afterwards.
step "detach SRAM clock pins"
set detached {}
foreach inst [macro_instances] {
  foreach pin $kit(sram_clock_pins) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached [list $inst $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $detached] SRAM clock pins detached"

step "clock tree"
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) \
  -max_skew $clock(max_skew) -no_inverters

# Find the register branches below a clock net
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $cell]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest register branch
# A new buffer of the leaf's own size, fed from the leaf's input, gives the SRAM the arrival of
# that branch's registers without loading them.
step "attach SRAM clock pins"
set index 0
foreach entry $detached {
  lassign $entry inst iterm root
  set root_net [$block findNet $root]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf [clock_leaves $root_net] {
    set driver [lindex [lmap term [$leaf getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register branch below $root for [$inst getName]"
  }
  set branch [$block findNet [$inst getName]_clock]
  if {$branch eq "NULL"} {
    set branch [odb::dbNet_create $block [$inst getName]_clock]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {max([[$block getCoreArea] xMin], $x - 2 * [[$buffer getMaster] getWidth])}] $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  $iterm connect $branch
  puts [format "clock: %s/%s on the branch of %s, %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

step "propagated clocks"
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -corner fast

step "repair after the tree"
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
limit_slvt
detailed_placement
check_placement -verbose

step "port register arrivals"
report_port_registers

estimate_parasitics -placement
save_stage 5_clock
report_stage 5_clock
