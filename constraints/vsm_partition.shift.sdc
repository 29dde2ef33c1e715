create_clock -name clk_core -period 40.0 [get_ports clk_core]

# scan shift: test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# in test mode the partition reset follows rst_core_n, which the tester holds released while the chains shift
set_case_analysis 1 [get_ports rst_core_n]

source [file join [file dirname [info script]] vsm_partition.common.sdc]

# scan chains
# the block's scan ports leave 30 ns of the shift period inside the block, and the top keeps 6 ns of
# that for its wires and the scan_out clamp, so each partition pin sees 16 ns outside
set_input_delay {*}$core -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
