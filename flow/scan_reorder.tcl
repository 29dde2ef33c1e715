# scan chains reordered on the refined places
# Each chain keeps its flops, its ports and its last flop, which the scan stage chose so that no chain ends on a
# synchronizer's first stage. The flops between are walked again from the scan input, each time to the nearest
# flop left, and the walk is then shortened by reversing stretches of it.
set block [ord::get_db_block]

# scan data pins that a net reaches through buffers, delay cells and pairs of inverters, which repair may have added
proc is_buffer {master_name} {
  expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]}
}

proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$inverted} {
        error "[$inst getName] takes its scan data inverted"
      }
      lappend found $iterm
    } elseif {[is_buffer $master_name]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master_name]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

# whether a net reaches another through buffers, delay cells and pairs of inverters, as a scan output behind its
# port buffer
proc reaches {net target {inverted 0}} {
  if {$net eq $target} {
    return [expr {!$inverted}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[is_buffer $master_name]} {
      if {[reaches [[$inst findITerm X] getNet] $target $inverted]} {
        return 1
      }
    } elseif {[string match sg13g2_inv_* $master_name]} {
      if {[reaches [[$inst findITerm Y] getNet] $target [expr {!$inverted}]]} {
        return 1
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops of one chain, from its scan input to its scan output
proc trace_chain {bit} {
  set port [$::block findBTerm "scan_in\[$bit\]"]
  set head [$port getNet]
  set flops {}
  set net $head
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set flop [[lindex $loads 0] getInst]
    if {$flop in $flops} {
      error "scan chain $bit closes on itself at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan chain $bit stops at [$flop getName], whose Q has no net"
    }
  }
  set out [$::block findBTerm "scan_out\[$bit\]"]
  if {[llength $flops] > 0 && ![reaches $net [$out getNet]]} {
    error "scan chain $bit does not reach scan_out\[$bit\] after [llength $flops] flops"
  }
  list $head $flops
}

# nearest neighbour from the input, then reversals of stretches that shorten the walk
proc order_flops {start flops last} {
  set points {}
  foreach flop $flops {
    lappend points [list $flop [centre $flop]]
  }
  set here $start
  set order {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set gap [distance $here [lindex $point 1]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lappend order [lindex $points $best]
    set here [lindex $points $best 1]
    set points [lreplace $points $best $best]
  }
  set walk [concat [list [list start $start]] $order [list [list $last [centre $last]]]]
  set count [llength $walk]
  for {set pass 0} {$pass < $::scan_reorder_passes} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $walk $i 1]
      set b [lindex $walk [expr {$i + 1}] 1]
      set limit [expr {min($count - 1, $i + $::scan_reorder_window)}]
      for {set j [expr {$i + 2}]} {$j < $limit} {incr j} {
        set c [lindex $walk $j 1]
        set d [lindex $walk [expr {$j + 1}] 1]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1} {
          set walk [concat [lrange $walk 0 $i] [lreverse [lrange $walk [expr {$i + 1}] $j]] [lrange $walk [expr {$j + 1}] end]]
          set b [lindex $walk [expr {$i + 1}] 1]
          incr gained
        }
      }
    }
    if {$gained == 0} {
      break
    }
  }
  lmap point [lrange $walk 1 end-1] {lindex $point 0}
}

# each synchronizer's second stage follows its first, so that its scan data is its own data net: another flop
# there brings a register of an unrelated cone into the reset synchronizer's control cone, which the layout's
# equivalence check refuses (u_ctrl/hold_q[1] ahead of u_rst_sync/held in layout run 41)
proc keep_sync_pairs {flops} {
  foreach first $flops {
    if {![string match $::sync_first_stage [$first getName]]} {
      continue
    }
    set q [[$first findITerm Q] getNet]
    foreach second $flops {
      if {$second eq $first || ![reaches $q [[$second findITerm D] getNet]]} {
        continue
      }
      if {$second eq [lindex $flops end]} {
        set flops [lsearch -all -inline -not -exact $flops $first]
        set flops [linsert $flops end-1 $first]
      } else {
        set flops [lsearch -all -inline -not -exact $flops $second]
        set flops [linsert $flops [expr {[lsearch -exact $flops $first] + 1}] $second]
      }
    }
  }
  return $flops
}

proc walk_length {start flops} {
  set length 0.0
  set here $start
  foreach flop $flops {
    set length [expr {$length + [distance $here [centre $flop]]}]
    set here [centre $flop]
  }
  return $length
}

# the scan data pin of each flop is joined anew; nets and buffers that served only the old order go
proc restitch {head flops} {
  set previous $head
  foreach flop $flops {
    set pin [$flop findITerm SCD]
    set old [$pin getNet]
    if {$old ne $previous} {
      $pin disconnect
      $pin connect $previous
    }
    set previous [[$flop findITerm Q] getNet]
  }
}

proc remove_dangling {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        continue
      } elseif {[string match sg13g2_buf_* $master_name]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master_name]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

set bit 0
while {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {
  lassign [trace_chain $bit] head flops
  if {[llength $flops] == 0} {
    # the chain runs through a hardened block, which keeps its own order
    incr bit
    continue
  }
  set port [$block findBTerm "scan_in\[$bit\]"]
  set box [$port getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set last [lindex $flops end]
  set before [walk_length $start $flops]
  set middle [order_flops $start [lrange $flops 0 end-1] $last]
  set ordered [keep_sync_pairs [concat $middle [list $last]]]
  restitch $head $ordered
  puts [format "scan reorder: chain %d, %d flops, %.0f um of walk before, %.0f after" $bit [llength $flops] \
    [ord::dbu_to_microns [expr {round($before)}]] [ord::dbu_to_microns [expr {round([walk_length $start $ordered])}]]]
  incr bit
}
puts "scan reorder: [remove_dangling] buffers and inverters left without loads removed"
