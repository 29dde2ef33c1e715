# ALARM_CTRL bit 5, error alarm, on spare cells: a register beside the forward bit, its read-back on bit 5 of the
# register read, and an alarm term that marks error words while the bit is set
set forward [eco_inst {u_reg_decode/forward$_DFFE_PN0P_}]
set write_data [eco_pin_net {u_ring_bridge/access_wdata[5]$_DFFE_PP_} Q]

# hold and load as the forward bit has them: u_reg_decode/_0298_ is high while ALARM_CTRL is not written
set hold [eco_net u_reg_decode/_0298_]
set flop [eco_spare sg13g2_sdfrbpq_1 [$forward getName]]
set select [eco_spare sg13g2_mux2_1 [$forward getName]]
set error_alarm [eco_new_net u_reg_decode/error_alarm]
set error_alarm_next [eco_new_net u_reg_decode/error_alarm_next]
eco_connect $select A0 $write_data
eco_connect $select A1 $error_alarm
eco_connect $select S $hold
eco_connect $select X $error_alarm_next
eco_connect $flop D $error_alarm_next
eco_connect $flop Q $error_alarm

# reset and scan enable from buffers of the core reset and scan_en trees with a load to spare: forward's reset
# buffer already drives the kit's limit of eight
eco_connect $flop RESET_B [eco_pin_net {u_reg_decode/access_rdata[5]$_DFF_PN0_} RESET_B]

# the spare flops hang on u_scu's gated clock; the register takes the clk_core leaf that clocks forward
eco_connect $flop CLK [eco_pin_net [$forward getName] CLK]

# scan: stitched into chain 1 after access_ack, on the same leaf, which makes that chain as long as chain 0
set before [eco_inst {u_reg_decode/access_ack$_DFF_PN0_}]
set after [eco_inst {u_ring_bridge/core_answer_data[12]$_DFFE_PP_}]
if {[[$after findITerm SCD] getNet] ne [eco_pin_net [$before getName] Q]} {
  error "eco: [$after getName] does not follow [$before getName] in its scan chain"
}
eco_connect $flop SCE [eco_pin_net {u_reg_decode/persistence[2]$_DFFE_PN0P_} SCE]
eco_connect $flop SCD [eco_pin_net [$before getName] Q]
eco_connect $after SCD $error_alarm

# read-back: bit 5 of the register read gains the ALARM_CTRL address decode that reads forward onto bit 4
set read_gate [eco_inst u_reg_decode/_1062_]
set read_value [eco_pin_net [$read_gate getName] A2]
set address_decode [eco_pin_net u_reg_decode/_1051_ A]
if {[[eco_pin_net u_reg_decode/_1051_ B] getName] ne [[eco_pin_net [$forward getName] Q] getName]} {
  error "eco: u_reg_decode/_1051_ does not read forward"
}
set read_or [eco_spare sg13g2_a21oi_1 [$read_gate getName]]
set read_invert [eco_spare sg13g2_inv_2 [$read_gate getName]]
set read_bit_n [eco_new_net u_reg_decode/read_bit5_n]
set read_bit [eco_new_net u_reg_decode/read_bit5]
eco_connect $read_or A1 $address_decode
eco_connect $read_or A2 $error_alarm
eco_connect $read_or B1 $read_value
eco_connect $read_or Y $read_bit_n
eco_connect $read_invert A $read_bit_n
eco_connect $read_invert Y $read_bit
eco_connect $read_gate A2 $read_bit

# alarm bit: error words are alarms while the bit is set; the filtered word and alarm_sent take the new bit
set alarm_flop [eco_inst {u_alarm/filtered_word[29]$_DFF_P_}]
set sent_gate [eco_inst u_alarm/_1542_]
set alarm_bit [eco_pin_net [$alarm_flop getName] D]
if {[[eco_pin_net [$sent_gate getName] B_N] getName] ne [$alarm_bit getName]} {
  error "eco: [$sent_gate getName] does not take the alarm bit"
}
set error [eco_pin_net {u_alarm/held_word[28]$_DFFE_PP_} Q]
set alarm_or [eco_spare sg13g2_a21oi_1 [$alarm_flop getName]]
set alarm_invert [eco_spare sg13g2_inv_2 [$alarm_flop getName]]
set error_alarm_bit_n [eco_new_net u_alarm/error_alarm_bit_n]
set error_alarm_bit [eco_new_net u_alarm/error_alarm_bit]
eco_connect $alarm_or A1 $error
eco_connect $alarm_or A2 $error_alarm
eco_connect $alarm_or B1 $alarm_bit
eco_connect $alarm_or Y $error_alarm_bit_n
eco_connect $alarm_invert A $error_alarm_bit_n
eco_connect $alarm_invert Y $error_alarm_bit
eco_connect $alarm_flop D $error_alarm_bit
eco_connect $sent_gate B_N $error_alarm_bit
