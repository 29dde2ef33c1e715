# The block's clk_core port budgets count from the mean arrival over all its registers, most of which are the
# partitions'. At the fast corner their gated trees clock them about 0.21 ns before the top's own registers
# (clock tree check, layout runs 56 and 57), while the top alone counts from its own registers' mean. The top's
# hold repair therefore keeps 0.25 ns more hold on its clk_core inputs, so that flat timing across both levels
# holds too.
set hold_allowance -0.25
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {trk_valid trk_data[*] epoch_strobe rpt_ready scan_in[0] scan_in[1] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set_input_delay {*}$core -min $hold_allowance $core_inputs
