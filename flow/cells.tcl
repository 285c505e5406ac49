# Cell views, libraries and registers

set vt_name(L) LVT
set vt_name(SL) SLVT

# Read the technology, the cells and the memory
proc read_cell_views {} {
  global kit
  read_lef $kit(dir)/lef/asap7_tech_1x_201209.lef
  foreach vt [list $kit(vt_main) $kit(vt_fast) R] {
    read_lef $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit(dir)/lef/$kit(sram).lef
}

# Read the timing libraries of one corner, named by its process tag (SS, TT or FF)
proc read_corner_libraries {corner tag} {
  global kit vt_name
  foreach vt [list $kit(vt_main) $kit(vt_fast)] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $kit(dir)/lib/NLDM/asap7sc7p5t_${group}_$vt_name($vt)_${tag}_nldm_2*.lib*]
    }
  }
  read_liberty -corner $corner [glob $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*]
  read_liberty -corner $corner $kit(dir)/lib/NLDM/$kit(sram).lib
}

# Find registers by plain name, the register itself first and its copies after it
# The list is empty when none matches, and each caller says what that means.
proc named_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [string match $pattern $name]} {
      lappend found [list [regexp {_clone_[0-9]+$} $name] $name $inst]
    }
  }
  return [lmap entry [lsort -index 1 [lsort -integer -index 0 $found]] {lindex $entry 2}]
}
