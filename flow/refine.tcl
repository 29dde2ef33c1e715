source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners place
set block [ord::get_db_block]

# module regions guided global placement only; clock and repair buffers must be free to sit among their cells
foreach {region_name anchors patterns} $module_regions {
  set region [$block findRegion $region_name]
  if {$region ne "NULL"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

source $flow_dir/sram_pins.tcl
detailed_placement

source $flow_dir/ties.tcl
detailed_placement

source $flow_dir/scan_reorder.tcl
if {[info exists scan_gated_outputs]} {
  source $flow_dir/scan_gate.tcl
}

# a buffer at every port but the clocks'; inputs under case analysis get theirs one at a time
buffer_ports
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$port getName] in $clock_ports} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered && [$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_[regsub -all {[][]} [$port getName] _]
    incr port_buffers
  } elseif {$unbuffered && [llength [$net getITerms]] == 1} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_[regsub -all {[][]} [$port getName] _]
    incr port_buffers
  }
}
puts "ports: $port_buffers buffers added after buffer_ports"

# repair from the tree on would otherwise take port buffers out as it shortens paths
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$port getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "ports: $kept port buffers kept from repair"
detailed_placement
check_placement

save_stage refine

estimate_parasitics -placement
write_timing_reports refine
write_summary refine {}
