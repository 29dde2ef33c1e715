# In flat timing across both levels the register nearest the mean clock arrival is a partition register. It shares
# only the clock root with the top's registers and lies up to 0.05 ns from the top's own reference once the top's tree
# is balanced to the partitions' mean, so an output met hold by 0.071 ns flat (rpt_data[20], fast corner) with 0.05 ns
# of allowance, where the top's own timing gave at least 0.100 ns. The top's hold repair keeps 0.1 ns more hold on its
# clk_core ports, inputs and outputs alike.
set hold_allowance -0.1
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {trk_valid trk_data[*] epoch_strobe rpt_ready scan_in[0] scan_in[1] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_outputs [get_ports {trk_ready rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay {*}$core -min $hold_allowance $core_inputs
set_output_delay {*}$core -min $hold_allowance $core_outputs
