# the tree in the sram channels, after the builder
# Wires inside the channels run among the srams' pin wires and came out up to 57 ps a stage slower than the
# builder's estimate, which left the channels' registers late: the buffers that drive a long net between buffers
# in a channel are taken to the largest clock buffer.
unset_dont_touch $channel_buffers
set largest_buffer [lindex $cts_buffers end]
set resized 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [[$inst getMaster] getName] ni $cts_buffers} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[lindex [clock_channel [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] 0] in {above corridor}} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] eq "NULL"} {
      set leaf 1
    }
  }
  set box [$net getTermBBox]
  set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  if {!$leaf && $length >= $cts_channel_net_length && [[$inst getMaster] getName] ne $largest_buffer} {
    replace_cell [get_cells [$inst getName]] $largest_buffer
    incr resized
  }
}
puts "clock channels: $resized buffers on long channel nets resized to $largest_buffer"

# The builder clocks the srams about 70 ps ahead of the registers around them, more than their skew allows; a
# buffer at each sram's clock pins takes most of that back.
set sram_buffers 0
foreach inst [find_macros RM_IHPSG13_*] {
  set pins_by_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict lappend pins_by_net [[$iterm getNet] getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  dict for {name pins} $pins_by_net {
    insert_buffer -buffer_cell $cts_sram_buffer -load_pins $pins -buffer_name clkbuf_sram -net_name clknet_sram
    incr sram_buffers
  }
}
puts "clock channels: $sram_buffers buffers at the sram clock pins"
detailed_placement
