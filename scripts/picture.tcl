set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [concat \
    [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
    [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] \
    [split [string trim [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]]]] {
  read_lef $lef
}
read_def $::env(DEF)

# cell outlines, the srams and the top supply straps; signal wires and lower layers left out
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {TopMetal1 TopMetal2}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width $::env(WIDTH) {*}$options \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/names true} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PNG)
