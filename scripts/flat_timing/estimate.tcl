set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

foreach lef [concat [lmap name {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
                       string cat $platform/lef/ $name .lef}] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach library {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C
                 RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $platform/lib/$library.lib
}
foreach view $::env(BLOCK_VIEWS) {
  read_liberty $view
}
read_def $::env(DEF)
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file $::env(SPEF)
report_parasitic_annotation
