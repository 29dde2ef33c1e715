source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners grt
read_sdc_on_tree
set reports $build_dir/route/reports
file mkdir $reports

routing_layers

source $flow_dir/decap.tcl

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -droute_end_iter $route_iterations -verbose 1

# antennas left by the router: diodes, then a second pass over the nets they touch
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $reports/antennas.rpt]
}

save_stage route

extract_for_timing route
write_timing_reports route
write_summary route [list antenna_violations $antennas router_violations [router_violations $reports/drc.rpt]]
