source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

# views and hand-off constraints follow the committed constraints alone
set ::flow_constraints {}

set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
read_db $build_dir/final.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  exit
}

# one corner in this session, so that no other corner's delays reach the view
set corners [list $corner]
define_corners $corner
foreach file [corner_files $corner] {
  read_liberty -corner $corner $file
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
file mkdir $abstract_dir/$corner
set view_sdc $abstract_dir/$corner/${level}_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [flatten_sdc $::env(SDC)]
close $channel
set ::env(SDC) $view_sdc
read_sdc_on_tree
source $platform/setRC.tcl
lef_via_resistance

# the routed partition's own tree and extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $abstract_dir/$corner/$level.spef
scale_spef $abstract_dir/$corner/$level.spef $abstract_dir/$corner/${level}_$corner.spef \
  [dict get $corner_capacitance $corner]
read_spef $abstract_dir/$corner/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib

# mean clock arrival over the registers from the clock pin, midway between early and late, with the pin driven by the
# largest clock buffer as the top's tree drives it; the view gives only the earliest and the latest register, and the
# top balances its own registers to this mean
set channel [open $abstract_dir/${level}_${corner}_insertion.txt w]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set_driving_cell -lib_cell [lindex $cts_buffers end] -pin X $port
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} [get_name $clock]]
  with_output_to_variable text {report_arrival -digits 6 $port}
  regexp $pattern $text -> early late
  set start [expr {($early + $late) / 2.0}]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp $pattern $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0 - $start}]
    }
  }
  if {[llength $arrivals]} {
    puts $channel "[get_name $clock] [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"
  }
}
close $channel
