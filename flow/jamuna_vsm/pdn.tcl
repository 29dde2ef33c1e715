source $::env(FLOW_DIR)/setup.tcl

load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets: the partitions on VDD_MON, the top's cells on VDD, one ground
add_global_connection -net VDD_MON -inst_pattern {^u_part[0-9]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_part[0-9]$} -pin_pattern {^VSS$} -ground
global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MON

# north strip: rails, TopMetal1 straps and TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: TopMetal2 straps joined to their TopMetal1 supply pins at every crossing
define_pdn_grid -name partition -macro -cells {vsm_partition} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -nets {VDD_MON VSS}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

proc microns {value} {
  ord::microns_to_dbu $value
}

# wires and vias of one net on a layer
proc net_shapes {net_name layer} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        foreach box [$shape getViaBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes $shape
            break
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}

# each partition's straps continue across the channel to its neighbour's, so that VDD_MON is one net in metal
set top_layer [$tech findLayer TopMetal2]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [find_macros vsm_partition]]
foreach net {VDD_MON VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set west [[lindex $partitions [expr {$i - 1}]] getBBox]
    set east [[lindex $partitions $i] getBBox]
    set west_ends {}
    set east_starts {}
    foreach shape [net_shapes $net $top_layer] {
      if {[$shape isVia] || [$shape yMin] < [$west yMin] || [$shape yMax] > [$west yMax]} {
        continue
      }
      set band "[$shape yMin] [$shape yMax]"
      if {[$shape xMax] <= [$west xMax] && [$shape xMin] >= [$west xMin]} {
        if {![dict exists $west_ends $band] || [$shape xMax] > [dict get $west_ends $band]} {
          dict set west_ends $band [$shape xMax]
        }
      } elseif {[$shape xMin] >= [$east xMin] && [$shape xMax] <= [$east xMax]} {
        if {![dict exists $east_starts $band] || [$shape xMin] < [dict get $east_starts $band]} {
          dict set east_starts $band [$shape xMin]
        }
      }
    }
    dict for {band x0} $west_ends {
      if {[dict exists $east_starts $band]} {
        lassign $band y0 y1
        odb::dbSBox_create $swire $top_layer $x0 $y0 [dict get $east_starts $band] $y1 STRIPE
      }
    }
  }
}

# spines and taps
# the other net's straps stop short of a spine, so that the spine joins its own net's straps alone
proc cut_for_spine {other_net x0 x1 y0 y1 clearance} {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set cut_x0 [expr {$x0 - $clearance}]
  set cut_x1 [expr {$x1 + $clearance}]
  foreach shape [net_shapes $other_net $layer] {
    if {[$shape xMax] <= $cut_x0 || [$shape xMin] >= $cut_x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
      continue
    }
    set swire [$shape getSWire]
    if {[$shape isVia]} {
      odb::dbSBox_destroy $shape
      continue
    }
    set type [$shape getWireShapeType]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    odb::dbSBox_destroy $shape
    lassign $box sx0 sy0 sx1 sy1
    if {$sx0 < $cut_x0} {
      odb::dbSBox_create $swire $layer $sx0 $sy0 $cut_x0 $sy1 $type
    }
    if {$sx1 > $cut_x1} {
      odb::dbSBox_create $swire $layer $cut_x1 $sy0 $sx1 $sy1 $type
    }
  }
}

proc add_tap {net_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

set clearance [microns $top_strap_width]
set half_spine [expr {[microns $spine_width] / 2}]
set half_tap [expr {[microns $tap_size] / 2}]
set half_site [expr {[microns $landing_site] / 2}]
foreach inst [find_macros vsm_partition] {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {net others offset} [list VDD_MON VSS [expr {-[microns $spine_offset]}] VSS {VDD_MON VDD} [microns $spine_offset]] {
    set x0 [expr {$centre_x + $offset - $half_spine}]
    set x1 [expr {$centre_x + $offset + $half_spine}]
    set straps {}
    set strip_straps {}
    foreach shape [net_shapes $net $top_layer] {
      if {[$shape isVia] || [$shape xMin] >= $x0 || [$shape xMax] <= $x1} {
        continue
      }
      if {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
        lappend straps $shape
      } elseif {[$shape yMin] > [$box yMax]} {
        lappend strip_straps $shape
      }
    }
    if {[llength $straps] < 2} {
      error "[llength $straps] $net straps over [$inst getName]"
    }
    set y0 [tcl::mathfunc::min {*}[lmap shape $straps {$shape yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $straps {$shape yMax}]]
    # the ground spine runs on into the strip, the only metal between the strip's ground and the partitions'
    if {$net eq "VSS"} {
      if {[llength $strip_straps] == 0} {
        error "no VSS strap in the strip above [$inst getName]"
      }
      set y1 [tcl::mathfunc::max {*}[lmap shape $strip_straps {$shape yMax}]]
    }
    foreach other $others {
      cut_for_spine $other $x0 $x1 $y0 $y1 $clearance
    }
    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE

    # a landing site on the spine for a bump from above, with the other nets' straps kept clear of it
    set site_x [expr {$centre_x + $offset}]
    set site_x0 [expr {$site_x - $half_site}]
    set site_x1 [expr {$site_x + $half_site}]
    set site_y0 [expr {$centre_y - $half_site}]
    set site_y1 [expr {$centre_y + $half_site}]
    foreach other $others {
      cut_for_spine $other $site_x0 $site_x1 [expr {$site_y0 - $clearance}] [expr {$site_y1 + $clearance}] $clearance
    }
    odb::dbSBox_create $swire $top_layer $site_x0 $site_y0 $site_x1 $site_y1 STRIPE
    add_tap $net $site_x0 $site_y0 $site_x1 $site_y1
  }
}

# taps along the north edge, on the northmost strap of each net
set tech [ord::get_db_tech]
if {![$tech hasManufacturingGrid]} {
  error "the technology LEF gives no manufacturing grid"
}
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
foreach {net count} $north_taps {
  set northmost ""
  foreach shape [net_shapes $net $top_layer] {
    if {![$shape isVia] && ($northmost eq "" || [$shape yMax] > [$northmost yMax])} {
      set northmost $shape
    }
  }
  set step [expr {[$die dx] / $count}]
  for {set i 0} {$i < $count} {incr i} {
    # on the manufacturing grid: a pin off it breaks the kit's off-grid rule (topmetal2_pin_Offgrid)
    set x [expr {[$die xMin] + $step / 2 + $i * $step}]
    set x [expr {round(double($x) / $grid) * $grid}]
    add_tap $net [expr {$x - $half_tap}] [$northmost yMin] [expr {$x + $half_tap}] [$northmost yMax]
  }
}

foreach net {VDD VDD_MON VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
