source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners finish
source $flow_dir/$level/eco_nets.tcl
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

# port budgets count from the register nearest the mean clock arrival on these wires, as at sign-off
read_sdc_on_tree

# pins over their capacitance limit, but for sram outputs, whose limit no wire meets
proc capacitance_misses {} {
  report_check_types -max_capacitance -violators > $::reports/capacitance.rpt
  set channel [open $::reports/capacitance.rpt]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        incr count
      }
    }
  }
  close $channel
  return $count
}

proc misses {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [sta::max_slew_violation_count] \
    [capacitance_misses]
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

# a level may repair its routed paths to a larger setup margin than the stages before, which would crowd its routes
if {[info exists eco_setup_margin]} {
  set setup_margin $eco_setup_margin
}

# rounds of repair on extracted wires, each routed and extracted again, until nothing is left or the rounds run out
set changed_nets 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [misses] setup hold slews caps
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $round $setup $hold $slews $caps]
  if {$setup >= $setup_margin && $hold >= $hold_margin && $slews == 0 && $caps == 0} {
    break
  }
  set before [net_signatures]

  # fill cells out; decoupling cells stay where the routes were made round them
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $fill_cells} {
      odb::dbInst_destroy $inst
    } elseif {[dict exists $decap_cells $master_name]} {
      $inst setPlacementStatus LOCKED
    }
  }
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

# nets that sign-off's extraction, from the DEF, read in two parts are routed afresh
if {[llength $eco_reroute_nets] > 0} {
  global_route -start_incremental
  foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "no routed net $name to route again"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_iterations -verbose 1
  extract_for_timing eco
  puts "eco: [llength $eco_reroute_nets] listed nets routed afresh"
}

save_stage eco
write_db $build_dir/final.odb
write_def $build_dir/final.def

write_timing_reports eco
set figures [list changed_nets $changed_nets antenna_violations [check_antennas -report_file $reports/antennas.rpt]]
if {[file exists $reports/drc.rpt]} {
  lappend figures router_violations [router_violations $reports/drc.rpt]
}
write_summary eco $figures
