source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners refine
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists cts_channel_buffer]} {
  source $flow_dir/clock_channels.tcl
}

# clock trees below the root gates, which stay the only idle gating
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -root_buf $cts_root_buffer -buf_list $cts_buffers \
  {*}[tool_options clock_tree_synthesis]
if {[info exists channel_buffers]} {
  source $flow_dir/channel_trees.tcl
}

# the tree builder can leave a clock of a few registers on its port's net, which sign-off takes for no tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] findITerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [$net getName] -buffer_name clkbuf_[get_full_name $source]
      puts "clock tree: [get_full_name $clock] had $sinks registers on its port, now behind one buffer"
    }
  }
}
detailed_placement

read_sdc_on_tree
estimate_parasitics -placement

# electrical limits, then setup and hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

save_stage cts

estimate_parasitics -placement
write_timing_reports cts
write_summary cts [list clock_buffers [llength [get_cells -quiet -hierarchical clkbuf*]]]
