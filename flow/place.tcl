source $::env(FLOW_DIR)/setup.tcl

load_stage scan
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# tie cells among the constant pins that they serve, before repair: repair would otherwise grow each of the two tie
# cells of synthesis into a buffer tree across the block (one from u_map1 to all six SRAMs in layout run 34)
source $flow_dir/ties.tcl
detailed_placement

# scan chains walked again by location before repair, which would otherwise buffer links of the first order that
# pass an SRAM (seven nets beside u_epoch0 in layout run 37)
source $flow_dir/scan_reorder.tcl
detailed_placement

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# spare cells on free sites, after repair, so that no placed cell moves for them
source $flow_dir/spares.tcl
check_placement

save_stage place

# reports
set reports $build_dir/place/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/hold.rpt
report_design_area > $reports/area.rpt
set cell_area 0.0
set spare_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [$master getArea]}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set summary [open $reports/summary.txt w]
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
puts $summary "worst_hold_slack_ns [format %.3f [worst_slack -min]]"
puts $summary "cell_area_um2 [format %.0f [expr {$cell_area / 1e6}]]"
puts $summary "row_area_um2 [format %.0f [expr {$row_area / 1e6}]]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
puts $summary "spare_area_um2 [format %.0f [expr {$spare_area / 1e6}]]"
puts $summary "utilization_with_spares_pct [format %.1f [expr {100.0 * ($cell_area + $spare_area) / $row_area}]]"
close $summary

# congestion from a trial global route without the clock nets, which have no tree yet
global_route -allow_congestion -skip_large_fanout_nets $trial_route_fanout -congestion_report_file $reports/congestion.rpt
set congested 0
if {[file exists $reports/congestion.rpt]} {
  set channel [open $reports/congestion.rpt]
  set congested [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set summary [open $reports/summary.txt a]
puts $summary "congested_gcell_edges $congested"
close $summary
