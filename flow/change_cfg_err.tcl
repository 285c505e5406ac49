# Energy table check and held configuration error

# Find the registers
set reject [register u_parser.packet_reject$*]
set accept [registers u_parser.accept_1$*]
for {set bit 0} {$bit < 9} {incr bit} {
  set low($bit) [pin_net [register [format {u_input.port_llr\[%d\]$*} $bit]] QN]
}

# Give each bit of the table with its true value
# The port registers have only an inverted output. Where the netlist already inverts it, that
# inverter serves, and a spare inverter takes the other bits.
foreach bit {0 1 2 3 4 5 7 8} {
  set high($bit) [inverted $low($bit)]
  if {$high($bit) eq ""} {
    set high($bit) [spare_gate table_bit_$bit inverter [list A $low($bit)]]
  }
}

# Compare E_1 < E_2 as the carry of E_2 + ~E_1
set carry_1 [spare_gate table_12_carry_1 nor [list A $high(0) B $low(3)]]
set both_1 [spare_gate table_12_both_1 nor [list A $high(1) B $low(4)]]
set carry_2 [spare_gate table_12_carry_2_n oai22 [list A1 $low(1) A2 $high(4) B1 $carry_1 B2 $both_1]]
set either_2 [spare_gate table_12_either_2 nand [list A $low(2) B $high(5)]]
set rising_12 [spare_gate table_12_rising aoi22 [list A1 $high(2) A2 $low(5) B1 $carry_2 B2 $either_2]]

# Compare E_2 < E_3 alike
set carry_1 [spare_gate table_23_carry_1 nor [list A $high(3) B $low(6)]]
set both_1 [spare_gate table_23_both_1 nor [list A $high(4) B $low(7)]]
set carry_2 [spare_gate table_23_carry_2_n oai22 [list A1 $low(4) A2 $high(7) B1 $carry_1 B2 $both_1]]
set either_2 [spare_gate table_23_either_2 nand [list A $low(5) B $high(8)]]
set rising_23 [spare_gate table_23_rising aoi22 [list A1 $high(5) A2 $low(8) B1 $carry_2 B2 $either_2]]

# Require E_1 > 0 and combine
set upper_zero [spare_gate table_1_upper_zero nor [list A $high(1) B $high(2)]]
set nonzero [spare_gate table_1_nonzero nand [list A $low(0) B $upper_zero]]
set first_pair_n [spare_gate table_12_good_n nand [list A $nonzero B $rising_12]]
set falling_23 [spare_gate table_23_falling inverter [list A $rising_23]]
set table_good [spare_gate table_good nor [list A $first_pair_n B $falling_23]]
set table_bad [spare_gate table_bad inverter [list A $table_good]]

# Reject a packet with a bad table and accept only a good one
# The multiplexer cell serves as an AND gate with its second pair on the tie, and as an OR gate
# with both inputs of its second pair on the same net.
set accept_pins [splice_pins $accept D]
set reject_pins [splice_pins [list $reject] D]
set accept_old [[lindex $accept_pins 0] getNet]
set reject_old [[lindex $reject_pins 0] getNet]
set accept_new [spare_gate accept_1_d mux [list A1 $accept_old A2 $table_good] -near $accept]
set reject_new [spare_gate packet_reject_d mux [list A1 $accept_old A2 $table_bad B1 $reject_old B2 $reject_old] \
  -near [list $reject]]
move_pins $accept_pins $accept_new
move_pins $reject_pins $reject_new

# Hold the configuration error until an accepted packet, and clear it with the reset
# The flag is held in transport_cfg_err beside the parser, and the line to out_cfg_err at the
# east edge carries it unchanged, so neither a new register nor a long wire is needed.
set transport [register u_output.transport_cfg_err$*]
set transport_pins [splice_pins [list $transport] D]
set transport_old [[lindex $transport_pins 0] getNet]
set accept_high [inverted [pin_net [lindex $accept 0] QN]]
if {$accept_high eq ""} {
  set accept_high [spare_gate accept_1_high inverter [list A [pin_net [lindex $accept 0] QN]]]
}
set held [spare_gate transport_cfg_err_held nor [list A [pin_net $transport QN] B $accept_high] -near [list $transport]]
set running [reset_near [center $transport]]
set transport_new [spare_gate transport_cfg_err_d mux [list A1 $held A2 $running B1 $transport_old B2 $transport_old] \
  -near [list $transport]]
move_pins $transport_pins $transport_new
