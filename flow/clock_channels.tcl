# clock nets enter the sram channels from the corridor
# The srams reach from the west edge to the corridor and block Metal1 to Metal5, so a clock net from one channel
# into another, or into the rows above the stack, is routed round through the corridor, far longer than the tree
# builder prices it: u_root_gate's branch into u_epoch1 came out 0.37 ns later than its estimate. A clock net's pins
# in another channel go behind a buffer at that channel's mouth, and these hang from one buffer at the mouth of the
# driver's own channel, so that every net the builder sees lies in one channel or in the corridor.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set stack {}
foreach inst [find_macros RM_IHPSG13_*] {
  set box [$inst getBBox]
  lappend stack [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set stack_x1 [tcl::mathfunc::max {*}[lmap box $stack {lindex $box 2}]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $stack {lindex $box 3}]]
set corridor_x [expr {($stack_x1 + [ord::dbu_to_microns [$core_box xMax]]) / 2.0}]

# the corridor, the rows above the stack, or the channel between the srams below and above a point
proc clock_channel {x y} {
  if {$x > $::stack_x1 && $y < $::stack_y1} {
    return [list corridor 0.0 $::stack_y1]
  }
  set low $::core_y0
  set high ""
  foreach box $::stack {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    if {$y0 >= $y && ($high eq "" || $y0 < $high)} {
      set high $y0
    }
    if {$y1 <= $y && $y1 > $low} {
      set low $y1
    }
  }
  if {$high eq ""} {
    return [list above $::stack_y1 $::stack_y1]
  }
  return [list "$low $high" $low $high]
}

# an sram's clock pin lies on its edge and counts in the channel that it faces
proc pin_channel {box inst} {
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$inst ne "" && [[$inst getMaster] isBlock]} {
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set y [expr {abs($y - $top) < abs($y - $bottom) ? $top + 0.1 : $bottom - 0.1}]
  }
  list {*}[clock_channel $x $y] $y
}

proc channel_mouth {channel low high heights} {
  if {$channel eq "above"} {
    return [list $::corridor_x [expr {$::stack_y1 + 2 * $::row_height}]]
  }
  set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  list $::corridor_x [expr {min(max($y, $low + $::row_height), $high - $::row_height)}]
}

# the clock ports' nets and the clock gates' outputs
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend clock_nets [$port getNet]
    }
  }
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend clock_nets [$gated getNet]
  }
}

set channel_buffers {}
foreach net $clock_nets {
  set driver {above 0.0 0.0 0.0}
  foreach port [$net getBTerms] {
    set driver [pin_channel [$port getBBox] ""]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set place [pin_channel [$iterm getBBox] [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      set driver $place
    } else {
      dict lappend loads [lindex $place 0] [list [$iterm getInst] [$iterm getMTerm] {*}$place]
    }
  }
  lassign $driver driver_channel driver_low driver_high driver_y

  set mouths {}
  foreach channel [dict keys $loads] {
    if {$channel eq $driver_channel} {
      continue
    }
    set pins {}
    set heights {}
    foreach load [dict get $loads $channel] {
      lassign $load inst mterm channel low high y
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
      lappend heights $y
    }
    set buffer [insert_buffer -buffer_cell $cts_channel_buffer -load_pins $pins \
      -location [channel_mouth $channel $low $high $heights] -buffer_name clkbuf_channel -net_name clknet_channel]
    lappend mouths [get_pins [get_full_name $buffer]/A]
    lappend channel_buffers $buffer
  }
  if {[llength $mouths] && $driver_channel ne "corridor"} {
    lappend channel_buffers [insert_buffer -buffer_cell $cts_channel_buffer -load_pins $mouths \
      -location [channel_mouth $driver_channel $driver_low $driver_high [list $driver_y]] \
      -buffer_name clkbuf_channel -net_name clknet_channel]
  }
}
puts "clock channels: [llength $channel_buffers] buffers at the corridor"
detailed_placement

# the tree builder would otherwise take the buffers as its own, and clone and move them out of their channels
set_dont_touch $channel_buffers
