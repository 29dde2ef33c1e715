source $::env(FLOW_DIR)/setup.tcl

load_stage floorplan
set block [ord::get_db_block]

proc box_of {name} {
  set matches [lsearch -all -inline -glob [lmap inst [find_macros *] {$inst getName}] "$name*"]
  if {[llength $matches] != 1} {
    error "expected one macro for $name, found [llength $matches]"
  }
  set box [[$::block findInst [lindex $matches 0]] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set core_box [$block getCoreArea]
lassign [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {ord::dbu_to_microns $value}] \
  ::core_x0 ::core_y0 ::core_x1 ::core_y1

# a box found from the macros around it: east_of and above start it past a macro's halo, below ends it short of
# one, bottom_of and top_of take a macro's own edge, width_of its west and east edges
proc anchored_box {name anchors} {
  lassign [list $::core_x0 $::core_y0 $::core_x1 $::core_y1] x0 y0 x1 y1
  set halo [expr {[info exists ::sram_halo] ? $::sram_halo : $::partition_halo}]
  foreach {side macro} $anchors {
    lassign [box_of $macro] mx0 my0 mx1 my1
    switch $side {
      east_of {
        set x0 [expr {max($x0, $mx1 + $halo)}]
      }
      above {
        set y0 [expr {max($y0, $my1 + $halo)}]
      }
      below {
        set y1 [expr {min($y1, $my0 - $halo)}]
      }
      width_of {
        set x0 [expr {max($x0, $mx0)}]
        set x1 [expr {min($x1, $mx1)}]
      }
      bottom_of {
        set y0 [expr {max($y0, $my0)}]
      }
      top_of {
        set y1 [expr {min($y1, $my1)}]
      }
      default {
        error "$name: unknown side $side"
      }
    }
  }
  if {[dict exists $::module_region_sizes $name]} {
    lassign [dict get $::module_region_sizes $name] width height
    set x0 [expr {max($x0, $x1 - $width)}]
    set y1 [expr {min($y1, $y0 + $height)}]
  }
  list $x0 $y0 $x1 $y1
}

# a region that ends inside a row takes the whole row from the legalizer, so the channel regions of the
# floorplan are trimmed to whole rows
set row_height_dbu [ord::microns_to_dbu $row_height]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_y0 [lindex $row_origin 1]
foreach region [$block getRegions] {
  set name [$region getName]
  set boxes {}
  set trimmed 0
  foreach box [$region getBoundaries] {
    set y0 [expr {$row_y0 + int(ceil(double([$box yMin] - $row_y0) / $row_height_dbu)) * $row_height_dbu}]
    set y1 [expr {$row_y0 + int(floor(double([$box yMax] - $row_y0) / $row_height_dbu)) * $row_height_dbu}]
    lappend boxes [list [$box xMin] $y0 [$box xMax] $y1]
    if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
      set trimmed 1
    }
  }
  if {!$trimmed} {
    continue
  }
  set members {}
  foreach group [$region getGroups] {
    lappend members [$group getName] [$group getInsts]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    puts [format "region %s trimmed to rows %.2f to %.2f" $name [ord::dbu_to_microns [lindex $box 1]] [ord::dbu_to_microns [lindex $box 3]]]
  }
  foreach {group_name insts} $members {
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
}

# module regions, for global placement only: the clock-tree stage removes them again
foreach {region_name anchors patterns} $module_regions {
  lassign [anchored_box $region_name $anchors] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $region_name]
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "module region $region_name: no instance matches $pattern"
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
      }
    }
  }
  puts [format "module region %s: %d instances in %.1f %.1f %.1f %.1f" $region_name [llength [$group getInsts]] $x0 $y0 $x1 $y1]
}

# areas kept free of cells, so that their tracks serve the wires that pass
foreach {keepout_name anchors} $keepouts {
  lassign [anchored_box $keepout_name $anchors] x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1]
  puts [format "keepout %s: %.1f %.1f %.1f %.1f" $keepout_name $x0 $y0 $x1 $y1]
}

save_stage floorplan
