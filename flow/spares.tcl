# spare cell clusters for metal-only changes
# One cluster serves the registers of each square of spare_pitch. Its cells take the free sites nearest to the
# registers' centroid, so that no placed cell moves and the corridor and channels keep the placement they had.
# Inputs are tied low by tie cells of at most tie_fanout loads. The flops go on the clock net with the most
# registers and stay free of dont_touch, which would stop the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]

# free intervals of each row, from the legal placement
set cut_outs {}
set halo [ord::microns_to_dbu $spare_macro_clearance]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend cut_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    lappend cut_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend cut_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set by_row {}
foreach cut $cut_outs {
  lassign $cut x0 y0 x1 y1
  dict lappend by_row [expr {$y0 / $row_height}] $cut
  for {set band [expr {$y0 / $row_height + 1}]} {$band * $row_height < $y1} {incr band} {
    dict lappend by_row $band $cut
  }
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set occupied {}
  set band [expr {[$box yMin] / $row_height}]
  foreach key [list [expr {$band - 1}] $band [expr {$band + 1}]] {
    if {![dict exists $by_row $key]} {
      continue
    }
    foreach cut [dict get $by_row $key] {
      lassign $cut x0 y0 x1 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend occupied [list $x0 $x1]
      }
    }
  }
  set intervals {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $occupied] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend intervals [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    lappend intervals [list $x [$box xMax]]
  }
  lappend free_rows [list [$box yMin] [$box xMin] $site [$row getOrient] $intervals]
}

# module region boxes: a cell lies wholly inside one or wholly outside all
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc straddles {x0 y0 x1 y1} {
  foreach box $::region_boxes {
    lassign $box bx0 by0 bx1 by1
    set overlaps [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
    set inside [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}

# the free site nearest to a point for a cell of a width, taken out of its row
proc take_site {x y width} {
  set best {}
  set index 0
  foreach row $::free_rows {
    lassign $row row_y origin site orient intervals
    if {$best ne "" && abs($row_y - $y) >= [lindex $best 0]} {
      incr index
      continue
    }
    set position 0
    foreach interval $intervals {
      lassign $interval x0 x1
      set start [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
      set last [expr {$x1 - $width}]
      if {$last >= $start} {
        set want [expr {min(max($x - $width / 2, $start), $last)}]
        set place [expr {$origin + (($want - $origin) / $site) * $site}]
        if {$place < $start} {
          set place $start
        }
        set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
        if {($best eq "" || $cost < [lindex $best 0]) && ![straddles $place $row_y [expr {$place + $width}] \
            [expr {$row_y + $::row_height}]]} {
          set best [list $cost $index $position $place $row_y $orient]
        }
      }
      incr position
    }
    incr index
  }
  if {$best eq ""} {
    error "no free site for a spare cell of [ord::dbu_to_microns $width] um"
  }
  lassign $best - index position place row_y orient
  set row [lindex $::free_rows $index]
  lassign [lindex $row 4 $position] x0 x1
  set pieces {}
  if {$place > $x0} {
    lappend pieces [list $x0 $place]
  }
  if {$place + $width < $x1} {
    lappend pieces [list [expr {$place + $width}] $x1]
  }
  lset ::free_rows $index 4 [lreplace [lindex $row 4] $position $position {*}$pieces]
  list $place $row_y $orient
}

# cluster places: the register centroid of each square of spare_pitch
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set bins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
  dict lappend bins $key [list $x $y]
}
set places {}
foreach key [lsort -dictionary [dict keys $bins]] {
  set points [dict get $bins $key]
  lappend places [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# clock net with the most registers
set clock_net ""
set most 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm D] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set most $sinks
    set clock_net $net
  }
}
if {$clock_net eq ""} {
  error "no clock net with registers for the spare flops"
}

# the clusters, widest cells first
set tie_master [$db findMaster sg13g2_tielo]
set count 0
set cells 0
set area 0
foreach place $places {
  lassign $place x y
  set prefix spare_$count
  set members {}
  foreach {master_name copies} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    for {set i 0} {$i < $copies} {incr i} {
      lappend members [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} $master_name]_$i]
    }
  }

  # inputs tied low, tie_fanout a tie cell
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties 0
  for {set start 0} {$start < [llength $inputs]} {incr start $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$ties]
    set net [odb::dbNet_create $block ${prefix}_tie_$ties]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie
    incr ties
  }

  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
    lassign [take_site $x $y [[$inst getMaster] getWidth]] place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }

    # a cell inside a module region joins its group, which would otherwise push it out
    set box [$inst getBBox]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] \
            && [$box yMax] <= [$boundary yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          break
        }
      }
    }
    incr cells
    incr area [[$inst getMaster] getArea]
  }
  incr count
}
global_connect
puts [format "spares: %d clusters of %d cells, %.0f um2, flops on %s, pitch %.1f um" $count $cells \
  [expr {$area / 1e6}] [$clock_net getName] $spare_pitch]

# reach: the register farthest from a spare flop
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_flops [$inst getLocation]
  }
}
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach flop $spare_flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "spares: every register within %.1f um of a spare flop, the farthest %s" \
  [ord::dbu_to_microns $farthest] $farthest_name]
