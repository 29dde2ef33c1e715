source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners refine
set block [ord::get_db_block]

routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists cts_channel_buffer]} {
  source $flow_dir/clock_channels.tcl
}

# clock trees below the root gates, which stay the only idle gating
set spacing_rule {}
if {[info exists cts_spacing_rule]} {
  set spacing_rule [list -apply_ndr $cts_spacing_rule]
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -root_buf $cts_root_buffer -buf_list $cts_buffers \
  {*}$spacing_rule {*}[tool_options clock_tree_synthesis]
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

# The builder balances the registers to a block's latest register, the longest clock tree path of its view, on an
# estimate without the extraction's 12% more capacitance at the slow corner: the top's registers came 0.28 ns (slow)
# and 0.16 ns (fast) after the partitions' registers on average, so that flat timing took its port budgets from
# another reference than the top. Fanout-one buffers on the trunk that all the level's own registers share are taken
# out until these registers meet the blocks' mean at the fast corner, which the block's abstract records.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
  regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} [get_name $clock]] $text -> early late
  expr {($early + $late) / 2.0}
}

proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
      lappend arrivals [clock_arrival $pin $clock]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# registers and block pins below a clock net, and below each clock cell on the way
proc clock_subtree {net} {
  set registers 0
  set blocks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    if {[[$inst getMaster] isBlock]} {
      incr blocks
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      lassign [clock_subtree [$output getNet]] below_registers below_blocks
      dict set ::subtree $inst [list $below_registers $below_blocks [llength [[$output getNet] getITerms]]]
      incr registers $below_registers
      incr blocks $below_blocks
    } else {
      incr registers
    }
  }
  list $registers $blocks
}

if {[llength $block_views]} {
  set insertion {}
  foreach view $block_views {
    set channel [open ${view}_fast_insertion.txt]
    set insertion [dict merge $insertion [read $channel]]
    close $channel
  }
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set ::subtree {}
    lassign [clock_subtree [$port getNet]] registers blocks
    if {!$blocks || !$registers} {
      continue
    }
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend arrivals [expr {[clock_arrival $pin $clock] + [dict get $insertion $name]}]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set trunk {}
    dict for {inst figures} $::subtree {
      lassign $figures below_registers below_blocks pins
      set master [[$inst getMaster] getName]
      if {$below_registers == $registers && !$below_blocks && $pins == 2 && $master in $cts_buffers} {
        lappend trunk [list [lsearch $cts_buffers $master] [$inst getName]]
      }
    }
    set mean [register_mean $clock]
    set removed 0
    foreach candidate [lsort -integer -index 0 $trunk] {
      set inst [lindex $candidate 1]
      set stage [expr {[clock_arrival [get_pins $inst/X] $clock] - [clock_arrival [get_pins $inst/A] $clock]}]
      if {$mean - $target < $stage / 2.0} {
        break
      }
      remove_buffers [get_cells $inst]
      estimate_parasitics -placement
      set mean [register_mean $clock]
      incr removed
    }
    puts "clock balance: $name registers at [format %.3f $mean] ns against the blocks' mean [format %.3f $target] ns,\
      $removed of [llength $trunk] trunk buffers taken out"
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
