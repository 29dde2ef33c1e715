set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow fast}
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}
set_thread_count $::env(THREADS)

# both netlists, the partition linked into each of its instances
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $platform/lib/$library.lib
  }
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier jamuna_vsm
# with the trees built, the port budgets count from the mean clock arrival at the port registers
set ::clock_tree_built $::env(PROPAGATED)

# with VDD_MON off the partition clock gates are shut, so no partition register may be the reference of the port
# budgets; the mode's constraints shut them only after the budgets are set from the func constraints
if {$::env(MODE) eq "monoff"} {
  set_case_analysis 0 [get_pins u_port*/u_partition_gate/u_cell/GATE]
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# a SPEF name with {corner} in it stands for one file a corner
proc read_parasitics {file args} {
  if {[string match *{corner}* $file]} {
    foreach corner $::corners {
      read_spef -corner $corner {*}$args [string map [list {{corner}} $corner] $file]
    }
  } else {
    read_spef {*}$args $file
  }
}
read_parasitics $::env(TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  read_parasitics $::env(PARTITION_SPEF) -path $instance
}

# drivers without parasitics, apart from those with no net or whose net has no load, such as a spare cell's output
set listing $::env(REPORTS)/$::env(MODE)_unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set unannotated 0
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr unannotated
  }
}
close $channel
puts "timing: $unannotated drivers with loads and without parasitics"

# registers of each level
set top_registers {}
set partition_registers {}
foreach register [all_registers -cells] {
  if {[string match u_part* [get_full_name $register]]} {
    lappend partition_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "timing: [llength $top_registers] top and [llength $partition_registers] partition registers"

proc path_line {label path} {
  if {$path eq ""} {
    return "$label none"
  }
  format "%s %.3f %s %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    puts [format "TIMING %s %s %s worst %.3f total %.3f" $::env(MODE) $corner $side \
      [worst_slack -$delay -scene $corner] [total_negative_slack -$delay -scene $corner]]
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    puts [path_line "WORST $::env(MODE) $corner $side" [lindex $paths 0]]
    foreach {direction from to} [list into $top_registers $partition_registers out $partition_registers $top_registers] {
      set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      puts [path_line "BOUNDARY $::env(MODE) $corner $side $direction" [lindex $paths 0]]
    }
  }
  report_checks -path_delay max -scenes $corner -format full_clock_expanded > $::env(REPORTS)/$::env(MODE)_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -format full_clock_expanded > $::env(REPORTS)/$::env(MODE)_${corner}_hold.rpt
}
