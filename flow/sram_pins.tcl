# read-data registers go back to their sram pins
# Global placement leaves some read-data registers on the far side of an sram, where placement repair then
# buffers the wire from the pin through the corridor. Each register that an sram output feeds, directly or
# through buffers and inverter pairs, is put at that pin without them; the legalizer then finds the nearest
# free row.
set block [ord::get_db_block]

proc is_sram_pin {iterm} {
  string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]
}

# the sram output behind a pin, through buffers and pairs of inverters that each drive only the next
proc sram_source {iterm chain_name} {
  upvar 1 $chain_name chain
  set net [$iterm getNet]
  set inverted 0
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
      return [expr {$inverted ? "" : $driver}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master_name] || [llength [$net getITerms]] > 2} {
      return ""
    }
    if {[string match sg13g2_inv_* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm D] ne "NULL" && ![$inst isFixed]} {
    lappend registers $inst
  }
}

set moved 0
set removed 0
foreach inst $registers {
  set data [$inst findITerm D]
  set chain {}
  set pin [sram_source $data chain]
  if {$pin eq ""} {
    continue
  }

  # the register takes the sram output straight, at the pin
  set nets {}
  foreach cell $chain {
    lappend nets [[$cell findITerm A] getNet]
  }
  lappend nets [$data getNet]
  $data disconnect
  foreach cell $chain {
    odb::dbInst_destroy $cell
    incr removed
  }
  set read_net [$pin getNet]
  foreach net $nets {
    if {$net ne $read_net} {
      odb::dbNet_destroy $net
    }
  }
  $data connect $read_net

  # the kit's Liberty limits an sram output to 6.4e-14 pF, which no wire meets: left free, repair strings
  # buffers on every read path trying, so each read net stays as it is from here on
  $read_net setDoNotTouch 1
  set box [$pin getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved
}
puts "sram pins: $moved read-data registers at their pins, $removed buffers and inverters removed"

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
