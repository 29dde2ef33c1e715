# antenna diodes beside the hardened blocks
# The abstract of a hardened block has no antenna values, so a long net across its edge passes the router's
# check and breaks the rule in the merged gds. A diode goes beside every input pin of a block and beside every
# gate that a block output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]

proc add_diode {net x y name} {
  set inst [odb::dbInst_create $::block $::diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {$x - $::diode_width / 2}] $y
  $inst setPlacementStatus PLACED
}

set diodes 0
foreach inst [find_macros *] {
  if {![string match $block_view_master [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] "antenna_[$inst getName]_$diodes"
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y "antenna_[$inst getName]_$diodes"
        incr diodes
      }
    }
  }
}
puts "block antennas: $diodes diodes"
global_connect
detailed_placement
