set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level/settings.tcl

# targets
set utilization_target 62.0
set utilization_tolerance 1.0
# east corridor of the partition: core width less the epoch SRAMs' width, from the outline at RTL freeze
set corridor_width 69.92
set corridor_tolerance 0.48
set channel_least 30.0
set track_share_limit 60.0
set signal_top_layer Metal5
set supply_layers {vsm_partition TopMetal1 jamuna_vsm TopMetal2}
set sram_orientations {R0 MX}
set scan_fanout_limit 8
set scan_chain_limit 1000
set top_edge_margin 5.0
set top_partition_spacing 30.0

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc pass {text} {
  puts "pass $text"
}
proc um {value} {
  ord::dbu_to_microns $value
}

# design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $platform/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
if {$level eq "jamuna_vsm"} {
  read_lef build/vsm_partition/abstract/vsm_partition.lef
  read_liberty build/vsm_partition/abstract/vsm_partition_slow.lib
}
read_def $build_dir/$stage/$level.def
read_sdc constraints/$level.func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization over the rows
# the spare cells are counted apart, since they are sized for changes and not for the target
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area == 0} {
  miss "utilization: the design has no rows"
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  set text [format "utilization %.1f%% (cells %.0f um2 over rows %.0f um2), target %.1f%% within %.1f; %.1f%% with %.0f um2 of spare cells" \
    $utilization [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] $utilization_target $utilization_tolerance \
    [expr {100.0 * ($cell_area + $spare_area) / $row_area}] [expr {$spare_area / 1e6}]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    miss $text
  } else {
    pass $text
  }
}

# keep-outs: no row and no cell within the halo of a macro
proc inside_keep_out {keep_out box} {
  lassign $keep_out x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu [expr {$level eq "vsm_partition" ? $sram_halo : $partition_halo}]]
  set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  set intruders 0
  foreach row [$block getRows] {
    if {[inside_keep_out $keep_out [$row getBBox]]} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && ![[$other getMaster] isBlock] && [inside_keep_out $keep_out [$other getBBox]]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    miss "keep-out of [$inst getName]: $intruders rows or cells inside its halo"
  } else {
    pass "keep-out of [$inst getName]: halo of [um $halo] um clear"
  }
}

# macro orientation and placement status
foreach inst $macros {
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  if {$level eq "vsm_partition" && [lsearch $sram_orientations $orientation] < 0} {
    miss "orientation of [$inst getName]: $orientation"
  } elseif {$level eq "jamuna_vsm" && $orientation ne "R0"} {
    miss "orientation of [$inst getName]: $orientation"
  } elseif {[lsearch {FIRM LOCKED COVER} $status] < 0} {
    miss "[$inst getName] is $status, not fixed"
  } else {
    pass "[$inst getName] $orientation at ([um [[$inst getBBox] xMin]], [um [[$inst getBBox] yMin]]) $status"
  }
}

# routing layers of the flow, supply pins, and wires above the signal layers
set top_allowed [[$tech findLayer $signal_top_layer] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] 1]
if {[$tech findLayer $flow_top] eq "NULL" || [[$tech findLayer $flow_top] getRoutingLevel] > $top_allowed} {
  miss "routing layers: the flow routes signals up to $flow_top"
} else {
  pass "routing layers: signals $signal_layers"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_allowed} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  miss "routing layers: $high_wires signal wire shapes above $signal_top_layer"
}
set supply_layer [dict get $supply_layers $level]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set highest ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {$highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
          set highest $layer
        }
      }
    }
  }
  if {$highest eq ""} {
    miss "grid: supply net [$net getName] has no wires"
  } elseif {[$highest getName] ne $supply_layer} {
    miss "grid: supply net [$net getName] tops out on [$highest getName], not $supply_layer"
  } else {
    pass "grid: supply net [$net getName] up to $supply_layer"
  }
}

# pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}
proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    miss "pin [$bterm getName] is not placed"
    continue
  }
  lappend signal_pins $bterm
}

if {$level eq "vsm_partition"} {
  set wrong 0
  foreach bterm $signal_pins {
    if {[pin_side $bterm] ne "north"} {
      miss "pin [$bterm getName] on the [pin_side $bterm] edge"
      incr wrong
    }
    foreach layer [pin_layer $bterm] {
      if {[lsearch $pin_layers $layer] < 0} {
        miss "pin [$bterm getName] on $layer"
        incr wrong
      }
    }
  }
  set group_order {res_* reg_* rpt_* idle scan_*}
  set previous_east ""
  foreach pattern $group_order {
    set xs {}
    foreach bterm $signal_pins {
      if {[string match $pattern [$bterm getName]]} {
        lappend xs [lindex [pin_centre $bterm] 0]
      }
    }
    if {[llength $xs] == 0} {
      miss "pin group $pattern has no pins"
      incr wrong
      continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    if {$previous_east ne "" && $west < $previous_east} {
      miss "pin group $pattern starts at $west um, west of the group before it"
      incr wrong
    }
    set previous_east [tcl::mathfunc::max {*}$xs]
  }
  if {$wrong == 0} {
    pass "pins: [llength $signal_pins] signal pins on the north edge on [join $pin_layers { and }], groups in order [join $group_order {, }]"
  }
} else {
  set strip_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {um [[$row getBBox] yMin]}]]
  set centre [expr {[um [$die xMax]] / 2.0}]
  set wrong 0
  foreach bterm $signal_pins {
    set name [$bterm getName]
    set side [pin_side $bterm]
    lassign [pin_centre $bterm] x y
    set expected north
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $edge
        }
      }
    }
    if {$side ne $expected} {
      miss "pin $name on the $side edge, not $expected"
      incr wrong
    } elseif {$side eq "west" || $side eq "east"} {
      if {$y < $strip_y0} {
        miss "pin $name at y $y um, south of the north strip"
        incr wrong
      }
    } elseif {abs($x - $centre) > $north_pin_span / 2.0} {
      miss "pin $name at x $x um, outside the centre span of the north edge"
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass "pins: [llength $signal_pins] signal pins on their sides, west and east within the north strip"
  }
}

# srams, channels and the east corridor
if {$level eq "vsm_partition"} {
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set sram_boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend sram_boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
  set sram_boxes [lsort -real -index 2 $sram_boxes]
  foreach box $sram_boxes {
    lassign $box name x0 y0 x1 y1 orientation
    if {abs($x0 - $core_x0) > 0.01} {
      miss "$name is not against the west edge of the core"
    }
    # pins lie on the macro's bottom edge, so R0 faces south and MX faces north
    set facing_north [expr {$orientation eq "MX"}]
    set edge [expr {$facing_north ? $y1 : $y0}]
    set room [expr {$facing_north ? [um [$core yMax]] - $edge : $edge - [um [$core yMin]]}]
    foreach other $sram_boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name || $ox1 <= $x0 || $ox0 >= $x1} {
        continue
      }
      if {$facing_north && $oy0 >= $edge} {
        set room [expr {min($room, $oy0 - $edge)}]
      } elseif {!$facing_north && $oy1 <= $edge} {
        set room [expr {min($room, $edge - $oy1)}]
      }
    }
    set text [format "%s faces %s onto %.1f um" $name [expr {$facing_north ? "north" : "south"}] $room]
    if {$room < $channel_least} {
      miss "$text, under $channel_least um"
    } else {
      pass $text
    }
  }

  set widest [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
  set corridor [expr {$core_x1 - $widest}]
  set text [format "east corridor %.1f um beside the %.2f um srams" $corridor [expr {$widest - $core_x0}]]
  if {abs($corridor - $corridor_width) > $corridor_tolerance} {
    miss "$text, against the outline's $corridor_width within $corridor_tolerance um"
  } else {
    pass $text
  }

  # nets that cross each segment beside an sram must use the corridor's Metal2 and Metal4
  set pitch2 [um [[$tech findLayer Metal2] getPitch]]
  set pitch4 [um [[$tech findLayer Metal4] getPitch]]
  set net_spans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      lappend ys [lindex [pin_centre $bterm] 1]
    }
    if {[llength $ys] > 1} {
      lappend net_spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }
  puts "corridor segment | y (um) | width (um) | Metal2+Metal4 tracks | nets crossing | share"
  foreach box [lsort -real -decreasing -index 2 $sram_boxes] {
    lassign $box name x0 y0 x1 y1
    set width [expr {$core_x1 - $x1}]
    set tracks [expr {int(floor($width / $pitch2)) + int(floor($width / $pitch4))}]
    set crossing 0
    foreach span $net_spans {
      if {[lindex $span 0] < $y0 && [lindex $span 1] > $y1} {
        incr crossing
      }
    }
    set share [expr {100.0 * $crossing / $tracks}]
    set text [format "beside %s | %.1f to %.1f | %.1f | %d | %d | %.0f%%" $name $y0 $y1 $width $tracks $crossing $share]
    if {$share >= $track_share_limit} {
      miss "corridor $text"
    } else {
      pass "corridor $text"
    }
  }
}

# partitions of the top: a row along the south edge
if {$level eq "jamuna_vsm"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.01} {
    miss [format "die %.2f by %.2f um is not 2:1" [um [$die dx]] [um [$die dy]]]
  } else {
    pass [format "die %.2f by %.2f um, 2:1" [um [$die dx]] [um [$die dy]]]
  }
  set boxes [lsort -real -index 1 [lmap inst $macros {list [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMax]]}]]
  set previous_x1 ""
  foreach box $boxes {
    lassign $box name x0 y0 x1
    if {abs($y0 - $top_edge_margin) > 0.01} {
      miss "$name lies $y0 um from the south edge"
    }
    if {$previous_x1 ne "" && $x0 - $previous_x1 > $top_partition_spacing} {
      miss "$name lies [expr {$x0 - $previous_x1}] um from its neighbour"
    }
    set previous_x1 $x1
  }
  set first_x0 [lindex $boxes 0 1]
  set last_x1 [lindex $boxes end 3]
  if {abs($first_x0 - $top_edge_margin) > 0.01 || abs([um [$die xMax]] - $last_x1 - $top_edge_margin) > 0.01} {
    miss "the partition row is not $top_edge_margin um from the west and east edges"
  } else {
    pass "partitions: [llength $boxes] in a row, $top_edge_margin um from the south, west and east edges"
  }
}

# supply pins: the partition's TopMetal1 straps, the top's taps
set expected_taps [expr {$level eq "jamuna_vsm" ? {VDD 5 VSS 6 VDD_MON 4} : {VDD 1 VSS 1}}]
foreach {net least} $expected_taps {
  set bterm [$block findBTerm $net]
  set count [expr {$bterm eq "NULL" ? 0 : [llength [$bterm getBPins]]}]
  set layers [expr {$bterm eq "NULL" ? {} : [pin_layer $bterm]}]
  if {$level eq "jamuna_vsm" ? $count != $least : $count < $least} {
    miss "supply pins of $net: $count on [join $layers {, }], $least expected"
  } elseif {$layers ne [list $supply_layer]} {
    miss "supply pins of $net on [join $layers {, }], not $supply_layer"
  } else {
    pass "supply pins of $net: $count on $supply_layer"
  }
}

# scan chains: traced from each scan_in through scan data pins and buffers to a scan_out
set registers_by_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set registers_by_clock [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
# sinks of a net, seen through buffers and inverters that repair may have put on it
proc sinks_of {net} {
  set sinks {}
  set pending [list $net]
  set widest 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port $bterm]
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [list pin $iterm]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $sinks $widest
}
# spare cells: outputs free and inputs tied, the spare flops left out of the chains
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
set spare_cells 0
set spare_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_tielo"} {
    continue
  }
  incr spare_cells
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spare_faults "[$inst getName]/$pin drives a net"
    } elseif {[$iterm isInputSignal] && $pin ne "CLK" && ![tied_low $iterm]} {
      lappend spare_faults "[$inst getName]/$pin is not tied low"
    }
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    incr spare_flops
  }
}
if {[llength $spare_faults] > 0} {
  miss "spares: [llength $spare_faults] faults, such as [lrange $spare_faults 0 2]"
} else {
  pass "spares: $spare_cells spare cells, $spare_flops of them flops, outputs free and inputs tied low"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && !([string match spare_* [$inst getName]] && [tied_low [$inst findITerm SCE]])} {
    dict set scan_flops [$inst getName] 0
  }
}
set expected_chains 0
foreach {clock count} $scan_chains {
  incr expected_chains $count
}
if {[info exists scan_chain_bits]} {
  set chain_bits $scan_chain_bits
} else {
  set chain_bits {}
  for {set bit 0} {$bit < $expected_chains} {incr bit} {
    lappend chain_bits $bit
  }
}
if {[llength $chain_bits] != $expected_chains} {
  miss "scan: [llength $chain_bits] chain bits in the settings for $expected_chains chains"
}
set chains_found 0
set longest 0
set chain 0
foreach {clock count} $scan_chains {
  for {set part 0} {$part < $count} {incr part} {
    set bit [lindex $chain_bits $chain]
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "chain $bit: no scan_in\[$bit\]"
      incr chain
      continue
    }
    set net [$port getNet]
    set flops {}
    set clocks {}
    set ended ""
    set steps 0
    while {$ended eq "" && $steps < 100000} {
      incr steps
      set next {}
      foreach sink [lindex [sinks_of $net] 0] {
        lassign $sink kind object
        if {$kind eq "port"} {
          if {[string match scan_out* [$object getName]]} {
            set ended [$object getName]
          }
        } elseif {[[$object getMTerm] getName] eq "SCD"} {
          lappend next [$object getInst]
        }
      }
      if {$ended ne "" || [llength $next] != 1} {
        break
      }
      set inst [lindex $next 0]
      set name [$inst getName]
      if {[dict get $scan_flops $name] > 0} {
        break
      }
      lappend flops $inst
      dict incr scan_flops $name
      lappend clocks [expr {[dict exists $registers_by_clock $name] ? [dict get $registers_by_clock $name] : "none"}]
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set clocks [lsort -unique $clocks]
    set longest [expr {max($longest, [llength $flops])}]
    if {$ended ne "scan_out\[$bit\]"} {
      miss "chain $bit: from scan_in\[$bit\] through [llength $flops] flops to [expr {$ended eq "" ? "nothing" : $ended}]"
    } elseif {$clocks ne [list $clock]} {
      miss "chain $bit: [llength $flops] flops on clocks [join $clocks {, }], not $clock alone"
    } elseif {[string match $sync_first_stage [[lindex $flops end] getName]]} {
      miss "chain $bit ends on a synchronizer's first stage, [[lindex $flops end] getName]"
    } elseif {[llength $flops] > $scan_chain_limit} {
      miss "chain $bit: [llength $flops] flops on $clock, more than $scan_chain_limit"
    } else {
      pass "chain $bit: scan_in\[$bit\] to scan_out\[$bit\], [llength $flops] flops on $clock"
      incr chains_found
    }
    incr chain
  }
}
set unstitched 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unstitched
  } elseif {$count > 1} {
    incr twice
  }
}
if {$chains_found != $expected_chains || $unstitched > 0 || $twice > 0} {
  miss "scan: $chains_found of $expected_chains chains whole, $unstitched scan flops on no chain, $twice on several"
} else {
  pass "scan: $chains_found chains hold all [dict size $scan_flops] scan flops, at most $longest a chain"
}

# scan_en reaches every scan enable through buffers of limited fanout
lassign [sinks_of [[$block findBTerm scan_en] getNet]] sinks worst_fanout
set enables 0
foreach sink $sinks {
  lassign $sink kind object
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCE"} {
    incr enables
  }
}
if {$enables != [dict size $scan_flops] || $worst_fanout > $scan_fanout_limit} {
  miss "scan_en: reaches $enables of [dict size $scan_flops] scan enables, largest fanout $worst_fanout"
} else {
  pass "scan_en: a buffer tree to all $enables scan enables, fanout at most $worst_fanout"
}

puts "check_floorplan $level: $misses misses"
if {$misses > 0} {
  exit 1
}
