source $::env(FLOW_DIR)/setup.tcl

load_stage pdn
set block [ord::get_db_block]

# global placement, timing driven; the chains are stitched by the places it gives
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

# the legalizer takes a partial blockage as a full one, so these serve global placement only
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# legal places first, since global placement leaves some cells over the srams
detailed_placement

proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# serpentine through bands across the long axis, so that consecutive flops stay close
proc serpentine {entries long_axis band reverse} {
  set short_axis [expr {1 - $long_axis}]
  set keyed {}
  foreach entry $entries {
    set position [lindex $entry 1]
    set bin [expr {int(floor([lindex $position $long_axis] / $band))}]
    if {$reverse} {
      set bin [expr {-$bin}]
    }
    lappend keyed [list $bin [lindex $position $short_axis] $entry]
  }
  set ordered {}
  set direction increasing
  set current {}
  set current_bin {}
  foreach item [lsort -integer -index 0 $keyed] {
    if {[lindex $item 0] ne $current_bin} {
      foreach sorted [lsort -real -$direction -index 1 $current] {
        lappend ordered [lindex $sorted 2]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
      set current {}
      set current_bin [lindex $item 0]
    }
    lappend current $item
  }
  foreach sorted [lsort -real -$direction -index 1 $current] {
    lappend ordered [lindex $sorted 2]
  }
  return $ordered
}

# scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}
set by_clock {}
set claimed {}
foreach {clock count} $scan_chains {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      if {[dict exists $claimed $name]} {
        error "scan flop $name is on [dict get $claimed $name] and $clock"
      }
      dict set claimed $name $clock
      set inst [dict get $scan_flops $name]
      lappend members [list $inst [location $inst]]
    }
  }
  dict set by_clock $clock $members
}
if {[dict size $claimed] != [dict size $scan_flops]} {
  set missing {}
  foreach name [dict keys $scan_flops] {
    if {![dict exists $claimed $name]} {
      lappend missing $name
    }
  }
  error "[llength $missing] scan flops on no chain clock, such as [lrange $missing 0 4]"
}

# port bit of each chain, in the order of scan_chains
set chain_count 0
foreach {clock count} $scan_chains {
  incr chain_count $count
}
if {[info exists scan_chain_bits]} {
  set chain_bits $scan_chain_bits
} else {
  set chain_bits {}
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    lappend chain_bits $bit
  }
}
if {[llength $chain_bits] != $chain_count} {
  error "[llength $chain_bits] scan chain bits for $chain_count chains"
}

# chains: each clock's flops cut into strips side by side along the north edge, where the scan pins
# are, and each strip walked out along its length and back
set chain 0
foreach {clock count} $scan_chains {
  set members [lsort -real -index {1 0} [dict get $by_clock $clock]]
  set per_chain [expr {int(ceil([llength $members] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $members [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set bit [lindex $chain_bits $chain]
    set port_in [$block findBTerm "scan_in\[$bit\]"]
    set port_out [$block findBTerm "scan_out\[$bit\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      error "no scan_in\[$bit\] or scan_out\[$bit\] for chain $chain on $clock"
    }
    lassign [[$port_in getBBox] ll] pin_x pin_y

    set xs [lmap entry $strip {lindex $entry 1 0}]
    set ys [lmap entry $strip {lindex $entry 1 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set long_axis [expr {$span_x >= $span_y ? 0 : 1}]
    set short_axis [expr {1 - $long_axis}]
    set pin_position [expr {$long_axis == 0 ? $pin_x : $pin_y}]
    set middle [expr {([tcl::mathfunc::max {*}[lmap entry $strip {lindex $entry 1 $long_axis}]] + \
                       [tcl::mathfunc::min {*}[lmap entry $strip {lindex $entry 1 $long_axis}]]) / 2.0}]
    set outward [expr {[ord::microns_to_dbu $middle] < $pin_position ? 1 : 0}]
    set halves [lsort -real -index [list 1 $short_axis] $strip]
    set half [expr {[llength $halves] / 2}]
    set order [concat \
      [serpentine [lrange $halves 0 [expr {$half - 1}]] $long_axis $scan_band $outward] \
      [serpentine [lrange $halves $half end] $long_axis $scan_band [expr {!$outward}]]]
    set flops [lmap entry $order {lindex $entry 0}]

    # a chain never ends on a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [string match $sync_first_stage [[lindex $flops $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $bit holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [$port_in getNet]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    # the scan output's tie and buffer give way to the last flop
    set tied [$port_out getNet]
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
          if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set source [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $source
            odb::dbNet_destroy $net
          }
        }
      }
    }
    $port_out connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $bit on $clock, [llength $flops] flops, scan_in\[$bit\] to scan_out\[$bit\]"
    incr chain
  }
}

# scan_en fans out through a tree of buffers, at most scan_fanout loads a net
proc buffer_tree {net_name cell fanout} {
  set net [[ord::get_db_block] findNet $net_name]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [location [$iterm getInst]]]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set ordered [serpentine $loads 1 40.0 0]
    set index 0
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins [lmap entry $group {lindex $entry 0}] \
        -location [list $x $y] -buffer_name "${net_name}_tree_${level}_$index" -net_name "${net_name}_tree_${level}_$index"
      incr index
    }
    incr level
  }
  puts "scan: $net_name buffered in $level levels"
}
buffer_tree scan_en $scan_buffer $scan_fanout

save_stage scan
