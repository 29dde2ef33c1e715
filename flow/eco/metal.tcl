source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

# the frozen top as make rebuilds it, with release 1.1's own wiring
set ::corners {slow fast}
read_db $::env(START_DATABASE)
define_corners {*}$::corners
foreach corner $::corners {
  foreach file [corner_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
lef_via_resistance
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# start positions of every cell, to show that none moves
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# the net on a pin of a named instance, found by the instance rather than by the synthesis net name
proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::changed_nets $name 1
  return $net
}

# an unused spare cell of a master, nearest to a named instance: every input still on its cluster's tie net
proc eco_spare {master near} {
  lassign [[eco_inst $near] getLocation] x y
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $::used_spares [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
          && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  lassign $best distance inst
  dict set ::used_spares [$inst getName] [list $master $near [ord::dbu_to_microns $distance]]
  puts [format "eco: %s (%s) for %s, %.1f um away" [$inst getName] $master $near [ord::dbu_to_microns $distance]]
  return $inst
}

# one pin moved to a net; both nets are routed again
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
  puts "eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

set changed_nets {}
set used_spares {}
set eco_max_fanout 8

# fill stays, and the decoupling cells and every other cell keep their places; the changed nets are routed
# globally on the lowest three layers, which reach across the top's logic band, because each changed layer is a
# mask (the detailed router was seen to leave these guides for Metal4 and Metal5 all the same)
set_routing_layers -signal Metal1-Metal3
global_route -start_incremental
source $::env(ECO_CHANGE)

# every changed net within the library's fanout limit
dict for {name -} $changed_nets {
  set loads 0
  foreach iterm [[eco_net $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $eco_max_fanout} {
    error "eco: $name drives $loads loads, over $eco_max_fanout"
  }
}

# the ties of the used spares' clusters keep their protection
dict for {name -} $used_spares {
  [eco_inst $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match spare_*_tielo_* [$inst getName]]} {
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# only the changed nets are routed again, on the lowest layers that their lengths allow
dict for {name -} $changed_nets {
  set wire [[eco_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# the detailed router keeps the flow's layers: limited to Metal3 it finds no access to the partitions' pins
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $reports/antennas.rpt]

# no cell may have moved, been added or been removed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend moved "added $name"
  } elseif {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "moved $name"
  }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
  lappend moved "[expr {[dict size $start_places] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells changed place: [lrange $moved 0 4]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$level.spef
foreach corner $::corners {
  set file $build_dir/${level}_$corner.spef
  scale_spef $build_dir/$level.spef $file [dict get $corner_capacitance $corner]
  read_spef -corner $corner $file
}
read_sdc_on_tree

# reports: the changes, then timing as in the other stages
set channel [open $reports/changes.txt w]
dict for {name spare} $used_spares {
  lassign $spare master near distance
  lassign [[eco_inst $name] getLocation] x y
  puts $channel [format "spare %s %s at %.2f %.2f for %s (%.1f um)" $name $master [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $near $distance]
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel "net $name"
}
close $channel

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set channel [open $reports/summary.txt w]
foreach corner $::corners {
  puts $channel "setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]"
  puts $channel "hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]"
}
puts $channel "spares_used [dict size $used_spares]"
puts $channel "nets_changed [dict size $changed_nets]"
puts $channel "antenna_violations $antennas"
puts $channel "router_violations [router_violations $reports/drc.rpt]"
close $channel
