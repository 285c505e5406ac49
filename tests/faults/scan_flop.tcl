# Scan flop faults

# Read the final layout and give the scan flop of the first name
proc first_scan_flop {fault database} {
  puts "$fault: reading $database"
  read_db $database
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  if {![llength $flops]} {
    puts "$fault: no scan flop in $database"
    exit 1
  }
  return [lindex [lsort -index 0 $flops] 0 1]
}

# Write beside the DEF, then replace it
# A rename leaves the file that a linked copy shares untouched.
proc replace_def {fault def} {
  write_def $def.fault
  file rename -force $def.fault $def
  puts "$fault: wrote $def"
}
