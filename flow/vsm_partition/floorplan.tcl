source $::env(FLOW_DIR)/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# synthesis buffers go, to be placed anew once the cells have places
remove_buffers

# outline
lassign $core_margin margin_west margin_south margin_east margin_north
set core_x0 $margin_west
set core_y0 $margin_south
set core_x1 [expr {$die_width - $margin_east}]
set core_y1 [expr {$die_height - $margin_north}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram stack, south to north, against the west edge
set srams [find_macros RM_IHPSG13_*]
set y $core_y0
set sram_boxes {}
set sram_orients {}
foreach {name orient gap} $sram_stack {
  set matches {}
  foreach inst $srams {
    if {[string match "$name\[./\]*" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "expected one SRAM for $name, found [llength $matches]"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$y + $gap}]
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend sram_boxes [list $name $core_x0 $y [expr {$core_x0 + $width}] [expr {$y + $height}]]
  dict set sram_orients $name $orient
  set y [expr {$y + $height}]
}
if {[llength $srams] != [llength $sram_boxes]} {
  error "[llength $srams] SRAMs in the netlist, [llength $sram_boxes] in the stack"
}

# rows stop short of every sram by the halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The SRAMs draw well along all four edges. Seen from the cells that well is another net until the SRAM's own
# taps are read, so a check that takes the SRAM as a black box holds it to the kit's spacing between wells of
# different nets (NW.b1). Row sites whose cells' well would come closer than that are cut too: with the rows on
# their grid this is the first row north of an SRAM drawn R0, whose flipped cells bring their well to 1.79 um.
proc cell_well_box {row} {
  lassign $::cell_well inset over_y over_x
  set box [$row getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $over_x}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $over_x}]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$row getOrient] eq "R0"} {
    return [list $x0 [expr {$y0 + $inset}] $x1 [expr {$y1 + $over_y}]]
  }
  return [list $x0 [expr {$y0 - $over_y}] $x1 [expr {$y1 - $inset}]]
}
set block [ord::get_db_block]
set well_cuts 0
foreach inst [find_macros RM_IHPSG13_*] {
  set box [$inst getBBox]
  set sx0 [ord::dbu_to_microns [$box xMin]]
  set sx1 [ord::dbu_to_microns [$box xMax]]
  set sy0 [expr {[ord::dbu_to_microns [$box yMin]] - $sram_well_overhang}]
  set sy1 [expr {[ord::dbu_to_microns [$box yMax]] + $sram_well_overhang}]
  foreach row [$block getRows] {
    lassign [cell_well_box $row] wx0 wy0 wx1 wy1
    set dx [expr {max($sx0 - $wx1, $wx0 - $sx1, 0.0)}]
    set dy [expr {max($sy0 - $wy1, $wy0 - $sy1, 0.0)}]
    if {hypot($dx, $dy) >= $well_spacing - 1e-6} {
      continue
    }
    if {$dx > 0} {
      error "row [$row getName] comes within $well_spacing um of [$inst getName] beside it, which the halo should prevent"
    }
    # keep the sites whose cells' well stays the spacing away from the SRAM's side edges
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set site_um [ord::dbu_to_microns $site_dbu]
    lassign [$row getOrigin] ox oy
    set rx0 [ord::dbu_to_microns $ox]
    set sites [$row getSiteCount]
    set west_sites [expr {int(floor(($sx0 - $well_spacing - [lindex $cell_well 2] - $rx0) / $site_um + 1e-6))}]
    set east_first [expr {int(ceil(($sx1 + $well_spacing + [lindex $cell_well 2] - $rx0) / $site_um - 1e-6))}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $ox $oy $orient $direction [expr {min($west_sites, $sites)}] $site_dbu
    }
    if {$east_first < $sites} {
      set east_first [expr {max($east_first, 0)}]
      odb::dbRow_create $block ${name}_e $site [expr {$ox + $east_first * $site_dbu}] $oy $orient $direction \
        [expr {$sites - $east_first}] $site_dbu
    }
    puts "well spacing: row $name cut beside [$inst getName] ([format %.2f $dy] um)"
    incr well_cuts
  }
}
puts "well spacing: $well_cuts rows cut"

# channels between facing srams, and the east corridor, are kept sparse for their wires
set corridor_x0 $core_x0
set corridor_y0 $core_y1
set corridor_y1 $core_y0
for {set i 0} {$i < [llength $sram_boxes]} {incr i} {
  lassign [lindex $sram_boxes $i] - above_x0 above_y0 above_x1 above_y1
  if {$i == 0} {
    # a channel along the south edge of the core
    set below_x1 $above_x1
    set channel_y0 $core_y0
  } else {
    lassign [lindex $sram_boxes [expr {$i - 1}]] - below_x0 below_y0 below_x1 below_y1
    set channel_y0 [expr {$below_y1 + $sram_halo}]
  }
  set channel_y1 [expr {$above_y0 - $sram_halo}]
  if {$channel_y1 - $channel_y0 > $row_height} {
    set channel_x1 [expr {min($below_x1, $above_x1)}]
    create_blockage -region [list $core_x0 $channel_y0 $channel_x1 $channel_y1] -max_density $channel_density
  }
}
foreach box $sram_boxes {
  lassign $box - x0 y0 x1 y1
  if {$x1 - $core_x0 > 700} {
    set corridor_x0 [expr {max($corridor_x0, $x1 + $sram_halo)}]
    set corridor_y0 [expr {min($corridor_y0, $y0)}]
    set corridor_y1 [expr {max($corridor_y1, $y1)}]
  }
}
create_blockage -region [list $corridor_x0 $corridor_y0 $core_x1 $corridor_y1] -max_density $corridor_density

# signal pins on the north edge, one group after another from west to east
set pin_groups_found {}
set pin_count 0
foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  lappend pin_groups_found $names
  incr pin_count [llength $names]
}
if {$pin_count != [llength [get_ports *]]} {
  error "pin groups hold $pin_count of [llength [get_ports *]] ports"
}
set edge_length [expr {$core_x1 - $core_x0 - 2 * $pin_edge_margin}]
set group_gap [expr {($edge_length - $pin_count * $pin_pitch) / ([llength $pin_groups_found] - 1)}]
set x [expr {$core_x0 + $pin_edge_margin}]
set index 0
foreach names $pin_groups_found {
  foreach name $names {
    set track_x [expr {round($x / $site_width) * $site_width}]
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $track_x $die_height] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
    incr index
  }
  set x [expr {$x + $group_gap}]
}

source $flow_dir/scan_swap.tcl

# the read select and memory test of a channel are kept in its middle rows, so that their words leave the
# corridor alone; the rows along the sram edges stay open to the pin registers and the buffers that repair adds,
# which a group's region would keep out. The groups follow the scan swap, which makes every flop anew.
set block [ord::get_db_block]
foreach {group_name sram span patterns} $channel_groups {
  set index [lsearch -index 0 $sram_boxes $sram]
  lassign [lindex $sram_boxes $index] - - y0 - y1
  if {[dict get $sram_orients $sram] eq "MX"} {
    set channel_y0 [expr {$y1 + $sram_halo}]
    set channel_y1 [expr {[lindex $sram_boxes [expr {$index + 1}] 2] - $sram_halo}]
  } elseif {$index == 0} {
    set channel_y0 $core_y0
    set channel_y1 [expr {$y0 - $sram_halo}]
  } else {
    set channel_y0 [expr {[lindex $sram_boxes [expr {$index - 1}] 4] + $sram_halo}]
    set channel_y1 [expr {$y0 - $sram_halo}]
  }
  set margin [expr {[dict get $channel_edge_rows $group_name] * $row_height}]
  set mouth_x [expr {$core_x1 - $channel_mouth}]
  switch $span {
    all {
      lassign [list $core_x0 $core_x1] group_x0 group_x1
    }
    west {
      lassign [list $core_x0 $mouth_x] group_x0 group_x1
    }
    mouth {
      lassign [list $mouth_x $core_x1] group_x0 group_x1
    }
    default {
      error "placement group $group_name: unknown span $span"
    }
  }
  set region [odb::dbRegion_create $block $group_name]
  odb::dbBox_create $region [ord::microns_to_dbu $group_x0] [ord::microns_to_dbu [expr {$channel_y0 + $margin}]] \
    [ord::microns_to_dbu $group_x1] [ord::microns_to_dbu [expr {$channel_y1 - $margin}]]
  set group [odb::dbGroup_create $region $group_name]
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "placement group $group_name: no instance matches $pattern"
    }
    foreach cell $cells {
      $group addInst [sta::sta_to_db_inst $cell]
    }
  }
  puts "placement group $group_name: [llength [$group getInsts]] instances"
}

save_stage floorplan
