set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
set liberty_files [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]

source $flow_dir/$level/settings.tcl

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc load_stage {stage} {
  read_db $::build_dir/$stage/$::level.odb
  read_libraries
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::level.odb
  write_def $::build_dir/$stage/$::level.def
}

# signal layers, and the clock trunks' own where a level gives them
proc routing_layers {} {
  if {[info exists ::clock_layers]} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  } else {
    set_routing_layers -signal $::signal_layers
  }
}

proc find_macros {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}
