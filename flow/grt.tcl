source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners cts
read_sdc_on_tree
set block [ord::get_db_block]
set reports $build_dir/grt/reports
file mkdir $reports

routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[llength $block_views]} {
  source $flow_dir/block_antennas.tcl
}

# global route, judged on its overflow before any repair
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set channel [open $reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

# repair on the global routes, at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# the incremental route can detour a net round a crowded gcell after repair has met it, so setup is repaired once
# more on the new routes when it went negative
estimate_parasitics -global_routing
if {[worst_slack -max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental
}

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file $reports/antennas.rpt]
check_placement

save_stage grt

estimate_parasitics -global_routing
write_timing_reports grt
write_summary grt [list overflow_gcell_edges $overflow antenna_violations $antennas]
