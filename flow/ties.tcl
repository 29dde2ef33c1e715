# one tie cell for every few loads, placed among them
# Placement repair grows a single tie cell into a buffer tree that spans the block, and its branches take corridor
# tracks. Each tie net is rebuilt here from its end loads, in clusters of at most tie_fanout pins.
set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# end loads of a tie net, and the buffers and inverters between them and the tie cell, with the value each load sees
proc tie_loads {net value loads_name buffers_name} {
  upvar 1 $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      set next $value
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set next [expr {1 - $value}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          tie_loads [$output getNet] $next loads buffers
        }
      }
    } else {
      lappend loads [list $iterm $value]
    }
  }
}

proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tie_masters {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set ties {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_masters [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set created 0
set removed 0
foreach tie $ties {
  set master_name [[$tie getMaster] getName]
  set net [[$tie findITerm [dict get $tie_masters $master_name]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$tie isDoNotTouch]} {
    continue
  }
  set loads {}
  set buffers {}
  tie_loads $net [expr {$master_name eq "sg13g2_tiehi"}] loads buffers

  set nets [list $net]
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [$iterm getNet] ni $nets} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach iterm [lmap load $loads {lindex $load 0}] {
    $iterm disconnect
  }
  foreach inst [concat $buffers [list $tie]] {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach dead $nets {
    odb::dbNet_destroy $dead
  }

  # clusters by value, then in rows of tie_band along x, each row walked in one direction
  foreach value {0 1} {
    set entries {}
    foreach load $loads {
      if {[lindex $load 1] == $value} {
        lassign [location [lindex $load 0]] x y
        lappend entries [list [expr {int($y / [ord::microns_to_dbu $tie_band])}] $x $y [lindex $load 0]]
      }
    }
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set port [expr {$value ? "L_HI" : "L_LO"}]
    for {set start 0} {$start < [llength $entries]} {incr start $tie_fanout} {
      set group [lrange $entries $start [expr {$start + $tie_fanout - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set name tie_${value}_$created
      set inst [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $port] connect $tie_net
      foreach entry $group {
        [lindex $entry 3] connect $tie_net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr created
    }
  }
}
puts "tie cells: $removed tie cells and buffers removed, $created tie cells placed"
global_connect
