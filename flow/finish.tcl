# Fill and final views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_eco

step "fill"
filler_placement $finish(fill)
global_connect
check_placement -verbose

step "final views"
save_stage 9_final
write_final_views
