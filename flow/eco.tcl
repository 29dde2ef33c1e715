source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners finish
read_sdc_on_tree
set block [ord::get_db_block]
set reports $build_dir/eco/reports
file mkdir $reports

# sign-off's parasitics when a folder of them is given, else the flow's own extraction
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $corner_spef_names $corner].spef
  }
} else {
  extract_for_timing eco
}

proc misses {} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast] $slews $caps
}

# each net's pins, with the master and place of their instances
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

lassign [misses] setup hold slews caps
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $setup $hold $slews $caps]
set changed_nets 0
if {$setup < $setup_margin || $hold < 0 || $slews > 0} {
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement

  # wires of every net whose pins changed, moved or were resized are routed again
  set after [net_signatures]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed_nets
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $reports/antennas.rpt]
  if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_for_timing eco
}
puts "eco: $changed_nets nets routed again"

save_stage eco
write_db $build_dir/final.odb
write_def $build_dir/final.def

write_timing_reports eco
set figures [list changed_nets $changed_nets antenna_violations [check_antennas -report_file $reports/antennas.rpt]]
if {[file exists $reports/drc.rpt]} {
  lappend figures router_violations [router_violations $reports/drc.rpt]
}
write_summary eco $figures
