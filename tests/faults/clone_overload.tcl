# Clone overload

set database $::env(SDM_RESULTS)/9_final.odb
set clone_list $::env(SDM_RESULTS)/reports/clones.rpt
puts "clone_overload: reading $database and $clone_list"
read_db $database
set block [ord::get_db_block]

# Pick the register with a single copy and the most loads
# The list counts the original among the copies.
set register ""
set most 0
set channel [open $clone_list r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+[0-9]+\s} $line -> name loads copies]
      && $copies == 2 && $loads > $most} {
    set register $name
    set most $loads
  }
}
close $channel
if {$register eq ""} {
  puts "clone_overload: no register with a single copy in $clone_list"
  exit 1
}

# Find the register and its copy
set copies {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq $register} {
    set original $inst
  } elseif {[string first ${register}_clone_ $name] == 0 && [regexp {_clone_[0-9]+$} $name]} {
    lappend copies $inst
  }
}
if {![info exists original] || ![llength $copies]} {
  puts "clone_overload: $register or its copy is missing"
  exit 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Hand the copy's loads back to the original and remove the copy
# This is what a clone step leaves that loses its copy in a later netlist update.
set target [output_net $original]
set moved 0
foreach copy $copies {
  set net [output_net $copy]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $copy} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  odb::dbInst_destroy $copy
}
puts "clone_overload: $register takes back $moved pins from [llength $copies] copy, listed with $most loads"

# Write beside the database, then replace it
# A rename leaves the file that a linked copy shares untouched.
write_db $database.fault
file rename -force $database.fault $database
puts "clone_overload: wrote $database"
