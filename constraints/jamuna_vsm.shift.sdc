create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# scan shift: the tester holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds every reset released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_adc_n rst_ring_n}]

source [file join [file dirname [info script]] jamuna_vsm.common.sdc]

# scan chains: bits 0, 1, 4 to 19 (into the partitions) and 20 to 22 on clk_core, 2 on clk_adc, 3 on clk_ring
set core_inputs {}
set core_outputs {}
foreach bit {0 1 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22} {
    lappend core_inputs "scan_in\[$bit\]"
    lappend core_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 10.0 [get_ports $core_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core -max 10.0 [get_ports $core_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_outputs]

set_input_delay {*}$adc -max 10.0 [get_ports {scan_in[2]}]
set_input_delay {*}$adc -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$adc -max 10.0 [get_ports {scan_out[2]}]
set_output_delay {*}$adc -min 0.0 [get_ports {scan_out[2]}]

set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]
