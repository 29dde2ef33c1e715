set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# partition pins
# every pin is registered on both sides, here and in part_port, so a pin path is a clock-to-output, a
# wire and a setup. The partition keeps 60% of the functional period for its side and leaves 40%
# (2.580 ns) to part_port, so the budgets of the two levels add up to one period.
set core [at_mean_arrival clk_core]
set boundary 2.580

# residual bus
set_input_delay {*}$core -max $boundary [get_ports {res_valid res_data[*] res_epoch res_gap res_prn[*] res_freq[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_epoch res_gap res_prn[*] res_freq[*]}]

# register bus
set_input_delay {*}$core -max $boundary [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$core -max $boundary [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# report port and status
set_input_delay {*}$core -max $boundary [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max $boundary [get_ports {rpt_valid rpt_data[*] idle}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data[*] idle}]

# pwr_ctrl asserts the reset asynchronously and rst_sync releases it, so it is bounded like a crossing
set_max_delay -ignore_clock_latency 6.0 -from [get_ports rst_core_n]
# no hold check on a reset that no clock of this level launches
set_false_path -hold -from [get_ports rst_core_n]
