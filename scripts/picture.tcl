# Layout picture

set kit_dir $::env(FLOW_HOME)/platforms/asap7
puts "picture: reading $::env(PICTURE_DEF)"
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Hide the supply mesh, which covers everything below it
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # Highlight the spares that a change uses and the nets that it adds
  if {[info exists ::env(PICTURE_CHANGE_TABLE)]} {
    set table [open $::env(PICTURE_CHANGE_TABLE) r]
    gets $table
    while {[gets $table line] >= 0} {
      lassign [split $line "\t"] spare cluster function net
      select -type Inst -name $spare -highlight 0
      select -type Net -name $net -highlight 1
    }
    close $table
  }

  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
  save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
}

gui::show draw_picture false
puts "picture: wrote $::env(PICTURE_PNG)"
