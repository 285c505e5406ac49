# Macro turned

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
set database $::env(SDM_RESULTS)/4_place.odb
puts "macro_turned: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the south row's LLR RAM
set pattern [lindex $floorplan(engines) 1]$floorplan(llr_ram)
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  puts "macro_turned: $pattern matches [llength $found] macros"
  exit 1
}
set inst [lindex $found 0]

# Turn it from MX to R0 at the same corner
# Its pins then lie half a pitch off the M4 tracks. The macro is freed first, because a FIRM
# instance keeps its orientation.
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
puts "macro_turned: [$inst getName] [$inst getOrient] -> R0"
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
if {[$inst getOrient] ne "R0"} {
  puts "macro_turned: [$inst getName] stays [$inst getOrient]"
  exit 1
}

# Write beside the database, then replace it
# A rename leaves the file that a linked copy shares untouched.
write_db $database.fault
file rename -force $database.fault $database
puts "macro_turned: wrote $database"
