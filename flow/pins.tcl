# Pin placement

set core [$block getCoreArea]
set y_low [ord::dbu_to_microns [$core yMin]]
set y_high [ord::dbu_to_microns [$core yMax]]
set y_mid [expr {($y_low + $y_high) / 2}]
set middle [expr {$pins(middle_span) / 2}]

proc bus_bits {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc edge_range {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Put lane 0 north and lane 1 south
foreach {edge port} {left in_llr right out_llr} {
  set_io_pin_constraint -pin_names [bus_bits $port 0 20] -group -order \
    -region [edge_range $edge [expr {$y_mid + $middle}] $y_high]
  set_io_pin_constraint -pin_names [bus_bits $port 21 41] -group -order \
    -region [edge_range $edge $y_low [expr {$y_mid - $middle}]]
}

# Put shared controls at the middle
set_io_pin_constraint -pin_names {clk rst_n scan_en} -group \
  -region [edge_range left [expr {$y_mid - $middle}] [expr {$y_mid + $middle}]]
set_io_pin_constraint -pin_names {in_valid in_first in_cfg} -group \
  -region [edge_range left [expr {$y_mid - $middle}] [expr {$y_mid + $middle}]]
set_io_pin_constraint -pin_names {out_valid out_first out_err out_cfg_err dec_frame_start} -group \
  -region [edge_range right [expr {$y_mid - $middle}] [expr {$y_mid + $middle}]]

# Place scan ports by chain band
# Chain i takes the flops of the i-th band from the south, so its ports sit beside that band.
set band [expr {($y_high - $y_low) / $scan(chains)}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set low [expr {$y_low + $chain * $band}]
  set high [expr {$low + $band}]
  set_io_pin_constraint -pin_names "scan_in\[$chain\]" -region [edge_range left $low $high]
  set_io_pin_constraint -pin_names "scan_out\[$chain\]" -region [edge_range right $low $high]
}

place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) \
  -exclude top:* -exclude bottom:*
