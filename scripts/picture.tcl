set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [concat \
    [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
    [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] \
    [split [string trim [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]]]] {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the supply straps, without signal wires
save_image -width $::env(WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/names true} \
  $::env(PNG)
