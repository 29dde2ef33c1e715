# read-data registers go back to their sram pins
# Global placement leaves some read-data registers on the far side of an sram, where placement repair then
# buffers the wire from the pin through the corridor. Each register that an sram output feeds, directly or
# through buffers, is put at that pin without the buffers; the legalizer then finds the nearest free row.
set block [ord::get_db_block]

proc is_sram_pin {iterm} {
  string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]
}

proc sram_source {iterm buffers_name} {
  upvar 1 $buffers_name buffers
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master_name]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master_name] || [llength [$net getITerms]] > 2} {
      return ""
    }
    lappend buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set moves {}
set buffers {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst isFixed]} {
    continue
  }
  set chain {}
  set pin [sram_source $data chain]
  if {$pin ne ""} {
    set box [$pin getBBox]
    lappend moves [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend buffers {*}$chain
  }
}

# remove_buffers with no names would strip every buffer in the design
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
foreach move $moves {
  lassign $move inst x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
}
puts "sram pins: [llength $moves] read-data registers at their pins, [llength $buffers] buffers removed"

# a gate that feeds several srams from inputs that fan out anyway gets one copy beside each sram
# The write mask is decoded once from the nibble index and sent to all four epoch srams. One copy of each
# decoder gate at each sram leaves only the decoder's shared inputs to cross the corridor.
proc end_loads {net loads_name buffers_name nets_name} {
  upvar 1 $loads_name loads $buffers_name buffers $nets_name nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      lappend nets $output
      end_loads $output loads buffers nets
    } else {
      lappend loads $iterm
    }
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst findITerm CLK] eq "NULL" && [$inst findITerm D] eq "NULL" \
      && ![string match sg13g2_buf_* [$master getName]]} {
    lappend candidates [$inst getName]
  }
}

set copies 0
foreach name $candidates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $outputs] != 1 || [llength $inputs] == 0} {
    continue
  }
  set broadcast 1
  foreach iterm $inputs {
    if {[llength [[$iterm getNet] getITerms]] < $shared_input_fanout} {
      set broadcast 0
    }
  }
  set net [[lindex $outputs 0] getNet]
  if {!$broadcast || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set buffers {}
  set nets {}
  end_loads $net loads buffers nets
  set by_sram {}
  foreach load $loads {
    if {![is_sram_pin $load]} {
      set by_sram {}
      break
    }
    dict lappend by_sram [[$load getInst] getName] $load
  }
  if {[dict size $by_sram] < 2} {
    continue
  }

  foreach load $loads {
    $load disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach dead $nets {
    odb::dbNet_destroy $dead
  }
  set first 1
  dict for {sram pins} $by_sram {
    if {$first} {
      set copy $inst
      set copy_net $net
      set first 0
    } else {
      set copy [odb::dbInst_create $block $master "[$inst getName]_[string map {/ _} $sram]"]
      foreach iterm $inputs {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_[string map {/ _} $sram]"]
      [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $copy_net
      incr copies
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      $pin connect $copy_net
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
  }
}
puts "sram pins: $copies copies of gates shared between srams"
