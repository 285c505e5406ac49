# Metal-only change on spare cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
step "load the start layout $::env(SDM_CHANGE_START)"
read_db $::env(SDM_CHANGE_START)
read_constraints
set_parasitics
set block [ord::get_db_block]

# Net of a pin of an instance, or an error
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "change: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# Registers whose names match a pattern, or an error
proc registers {pattern} {
  set found [named_registers $pattern]
  if {![llength $found]} {
    error "change: no register matches $pattern"
  }
  return $found
}

proc register {pattern} {
  return [lindex [registers $pattern] 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net is driven from, for the choice of spares
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "change: net [$net getName] has no driver"
}

# Output of an inverter that the netlist already has on a net, or nothing
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return ""
}

# Inverted internal reset from the copy nearest to a point
# Every copy of the reset register drives an inverter, whose input carries the inverted reset. A
# net that reaches the held layers is passed over, because the router may move its wires there
# when it adds the new branch.
proc reset_near {point} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::change(reset_inverters) [string map {\\ {}} [$inst getName]]] &&
        ![reaches_held_layers [pin_net $inst A]]} {
      dict set candidates [$inst getName] [center $inst]
    }
  }
  set best [nearest_candidate $candidates $point]
  if {$best eq ""} {
    error "change: no reset inverter matches $::change(reset_inverters)"
  }
  return [pin_net [[ord::get_db_block] findInst $best] A]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Free spare of a kind nearest to a point
proc free_spare {kind point} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^$::spare(prefix)_\[0-9\]+_${kind}_\[0-9\]+\$" $name] && ![dict exists $::change_used $name]} {
      dict set candidates $name [center $inst]
    }
  }
  set best [nearest_candidate $candidates $point]
  if {$best eq ""} {
    error "change: no free spare of kind $kind"
  }
  return [[ord::get_db_block] findInst $best]
}

# Check that a register's clock comes from the clock port through buffers and inverters alone
proc check_free_clock {inst} {
  set net [pin_net $inst CLK]
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      error "change: [$inst getName] is clocked through [$driver getName], not from the clock port alone"
    }
    set net [pin_net $driver A]
  }
}

# Take a spare for a gate of the change
# The spare nearest to the drivers of its inputs and to the loads given with -near is taken. Its
# inputs leave the tie net for the nets given, and its output gets a new net of the gate's name,
# unless -drives names an existing net. Inputs that the list leaves out stay on their tie.
proc spare_gate {function kind inputs args} {
  set near {}
  set drives ""
  foreach {option value} $args {
    switch -- $option {
      -near {set near $value}
      -drives {set drives $value}
      default {error "change: unknown option $option"}
    }
  }
  set insts $near
  foreach {pin net} $inputs {
    lappend insts [net_driver $net]
  }
  set spare [free_spare $kind [mean_point $insts]]
  if {[[$spare getMaster] isSequential]} {
    check_free_clock $spare
  }
  dict set ::change_used [$spare getName] 1
  $spare setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
  set output ""
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$drives eq ""} {
    set drives [odb::dbNet_create [ord::get_db_block] "$::change(prefix)_$function"]
  }
  $output connect $drives
  lappend ::change_table [list [$spare getName] $function [$output getNet] $inputs]
  return $drives
}

# Pins where the change takes over the input of registers
# Where a register's pin is the end of a line of lone buffers over nets that reach the held
# layers, the change goes in ahead of the first buffer whose input net stays below them, so that
# the nets after it keep their wires. A line that reaches them all the way is cut at the pin.
proc splice_pins {insts pin} {
  set iterms [lmap inst $insts {$inst findITerm $pin}]
  if {[llength $iterms] != 1} {
    return $iterms
  }
  set iterm [lindex $iterms 0]
  while {[reaches_held_layers [$iterm getNet]]} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {[llength [$net getITerms]] != 2 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $iterms
    }
    set iterm [$driver findITerm A]
  }
  return [list $iterm]
}

proc reaches_held_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top [[[ord::get_db_tech] findLayer [lindex [split $::change(layers) -] 1]] getRoutingLevel]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top} {
      return 1
    }
  }
  return 0
}

# Move pins onto the net of the change
# A register behind a clock gate would miss the new D while its gate is closed, so the stage stops
# on one.
proc move_pins {iterms net} {
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      check_free_clock [$iterm getInst]
    }
    $iterm disconnect
    $iterm connect $net
  }
}

set before [net_signatures]
set cells_before [llength [$block getInsts]]
set change_used {}
set change_table {}

step "map $change(logic)"
source $change(logic)

# Clear the wires of every net that lost a pin
# A net that only gains pins keeps its wires, and the router adds a branch to them.
step "clear the changed nets"
set changed {}
set cleared 0
dict for {name signature} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    set net [$block findNet $name]
    set lost [expr {[dict exists $before $name] &&
      [llength [lmap pin [dict get $before $name] {expr {$pin in $signature ? [continue] : $pin}}]]}]
    if {$lost && [$net getWire] ne "NULL"} {
      if {[reaches_held_layers $net]} {
        error "change: $name loses a pin and has wires above $::change(layers), which the change holds"
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    lappend changed $name
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "change: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "change: [llength $change_table] spares used, [llength $changed] nets to route, $cleared of them cleared"

# Write the change table and the nets to route
set channel [open $results_dir/change_table.tsv w]
puts $channel [join {spare cluster function output inputs x_um y_um} "\t"]
foreach entry $change_table {
  lassign $entry name function output inputs
  regexp "^($::spare(prefix)_\[0-9\]+)_" $name -> cluster
  set inst [$block findInst $name]
  lassign [center $inst] x y
  puts $channel [join [list $name $cluster $function [$output getName] \
    [join [lmap {pin net} $inputs {format %s=%s $pin [$net getName]}] " "] \
    [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]]] "\t"]
}
close $channel
set channel [open $results_dir/change_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
write_def $results_dir/8_change.def
