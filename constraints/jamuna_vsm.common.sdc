set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# sample interface
set adc [at_mean_arrival clk_adc]
set_input_delay {*}$adc -max 27.0 [get_ports {smp_i[*] smp_q[*]}]
set_input_delay {*}$adc -min 0.0 [get_ports {smp_i[*] smp_q[*]}]

# tracking interface
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.2 [get_ports {trk_valid trk_data[*] epoch_strobe}]
set_input_delay {*}$core -min 0.0 [get_ports {trk_valid trk_data[*] epoch_strobe}]
set_output_delay {*}$core -max 2.9 [get_ports trk_ready]
set_output_delay {*}$core -min 0.0 [get_ports trk_ready]

# report interface
set_input_delay {*}$core -max 3.2 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 2.9 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# control ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# resets assert at any time and release through rst_sync in their own domain, so they are bounded like crossings
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_core_n rst_adc_n rst_ring_n}]
# no hold check on a reset that no clock launches
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_ring_n}]

# pwr_good is asynchronous and enters through sync_bit
set_max_delay -ignore_clock_latency 6.0 -from [get_ports pwr_good]
# no hold check on an input that no clock launches
set_false_path -hold -from [get_ports pwr_good]

# pwr_down_req is a static level that the chip's supply switch reads
set_max_delay -ignore_clock_latency 6.0 -to [get_ports pwr_down_req]
# no hold check on an output that no clock captures
set_false_path -hold -to [get_ports pwr_down_req]

# sample FIFO and strobe crossing into the core side: synchronized Gray pointer and toggle, FIFO words held until they are flagged
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_adc] -to [get_clocks clk_core]
# clk_adc and clk_core are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# read pointer and strobe toggle into the ADC side through synchronizers
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to [get_clocks clk_adc]
# clk_core and clk_adc are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# ring handshake into the core side: request toggle through a synchronizer, access fields held while it is pending
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# clk_ring and clk_core are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ring handshake into the ring side: answer toggle through a synchronizer, answer data held until it is taken
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_core and clk_ring are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
