source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

set handoff_dir $::env(HANDOFF_DIR)
read_db $build_dir/final.odb
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_sdc_on_tree

# netlist without the filler cells, which carry no signal
write_verilog -remove_cells $fill_cells $handoff_dir/$level.v

# constraints as they stand on the final tree
write_sdc $handoff_dir/$level.sdc

# parasitics, one file a corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco/$level.spef
foreach corner $corners {
  scale_spef $build_dir/eco/$level.spef $handoff_dir/${level}_$corner.spef [dict get $corner_capacitance $corner]
}
