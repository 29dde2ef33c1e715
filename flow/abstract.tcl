source $::env(FLOW_DIR)/setup.tcl

set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
read_db $build_dir/place/$level.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  exit
}

# one corner in this session, so that no other corner's delays reach the view
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $corner_libraries $corner] {
  read_liberty $platform/lib/$library.lib
}

# the view is written without input driving cells, which would count the slow library's buffer into every arc
proc flatten_sdc {file} {
  set text {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(.+\.sdc\]?)\s*$} $line - argument]} {
      set sourced [subst [string map [list {[info script]} [list $file]] $argument]]
      append text [flatten_sdc $sourced]
      continue
    }
    append text $line \n
  }
  close $channel
  return $text
}
set view_sdc $abstract_dir/${level}_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [flatten_sdc $::env(SDC)]
close $channel
read_sdc $view_sdc
source $platform/setRC.tcl

# a trial clock tree, not saved: without it the unbuffered clock nets of the placed partition give
# clock-to-output arcs of tens of nanoseconds
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -root_buf $cts_root_buffer -buf_list $cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
