create_clock -name clk_core -period 6.451 [get_ports clk_core]

# functional operation: test_mode and scan_en are low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vsm_partition.common.sdc]

# scan chains
# the kit's scan flops check scan data whatever scan_en holds, so the chains keep the pin share outside shift mode
set_input_delay {*}$core -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
