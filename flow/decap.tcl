# decoupling cells ahead of detailed routing, so that the router sees their Metal1
# They take every free stretch of the rows that can hold one, except in the gcells that global routing found over
# capacity and a margin round them, where fill cells later leave Metal1 and the pin tracks to the router.
set block [ord::get_db_block]

analyze_power_grid -net $decap_net
insert_decap -target_cap $decap_target -cells $decap_cells -net $decap_net

# keep-outs from the global route's congestion report
set margin [ord::microns_to_dbu $decap_keepout_margin]
set keepouts {}
set report $build_dir/grt/reports/congestion.rpt
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line - x0 y0 x1 y1]} {
      lappend keepouts [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
        [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
    } elseif {[regexp {^\s*bbox} $line]} {
      error "congestion report line not understood: $line"
    }
  }
  close $channel
}

set capacitance [dict create]
foreach {pattern value} $decap_cells {
  dict set capacitance $pattern $value
}
set placed 0
set placed_pf 0.0
set removed 0
set removed_pf 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $capacitance $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    odb::dbInst_destroy $inst
    incr removed
    set removed_pf [expr {$removed_pf + [dict get $capacitance $master_name]}]
  } else {
    incr placed
    set placed_pf [expr {$placed_pf + [dict get $capacitance $master_name]}]
  }
}
global_connect
check_placement

set summary [open $build_dir/route/reports/decap.txt w]
puts $summary "decap_cells $placed"
puts $summary "decap_pf [format %.1f $placed_pf]"
puts $summary "decap_keepout_gcells [llength $keepouts]"
puts $summary "decap_kept_out_cells $removed"
puts $summary "decap_kept_out_pf [format %.1f $removed_pf]"
close $summary
puts [format "decap: %d cells, %.1f pF on %s; %d cells, %.1f pF kept out of %d congested gcells" \
  $placed $placed_pf $decap_net $removed $removed_pf [llength $keepouts]]
