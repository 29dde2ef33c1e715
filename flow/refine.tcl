source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners place
set block [ord::get_db_block]

# module regions guided global placement only; clock and repair buffers must be free to sit among their cells
foreach {region_name anchors patterns} $module_regions {
  set region [$block findRegion $region_name]
  if {$region ne "NULL"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

source $flow_dir/sram_pins.tcl
detailed_placement

source $flow_dir/ties.tcl
detailed_placement

source $flow_dir/scan_reorder.tcl
check_placement

save_stage refine

estimate_parasitics -placement
write_timing_reports refine
write_summary refine {}
