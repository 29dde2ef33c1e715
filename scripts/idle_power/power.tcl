set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(DATABASE)
foreach library {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C
                 RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C} {
  read_liberty $platform/lib/$library.lib
}
foreach view $::env(VIEWS) {
  read_liberty $view
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)
report_parasitic_annotation

# read_saif matches no net whose name holds a '/', which every flattened name does, so each net's activity is
# set on its pins. Names are compared without escapes, which the simulator and the database place apart.
set channel [open $::env(ACTIVITY)]
gets $channel header
set activity {}
while {[gets $channel line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $channel

set matched 0
set missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  incr matched
}
puts "power: $matched nets with activity, [llength $missing] without, such as [lrange $missing 0 4]"
if {$matched < 0.99 * ($matched + [llength $missing])} {
  error "activity for only $matched nets"
}
report_activity_annotation
report_power -digits 4 -format json > $::env(REPORT)
