name,figure,value
jamuna_vsm,bench_idle_end_ns,2.40163e+06
jamuna_vsm,bench_idle_start_ns,2.38163e+06
jamuna_vsm,bench_map_cycles,196655
jamuna_vsm,bench_sweep_end_ns,2.28543e+06
jamuna_vsm,bench_sweep_start_ns,1.07848e+06
jamuna_vsm,bench_taps,8
jamuna_vsm,cell_area_um2,530012
jamuna_vsm,core_area_um2,769375
jamuna_vsm,die_area_um2,6.17916e+06
jamuna_vsm,excepted_endpoints,5858
jamuna_vsm,exceptions,21
jamuna_vsm,hold_slack_ns,0.107176
jamuna_vsm,map_pass_cycles,1024.24
jamuna_vsm,max_delays_ns,6
jamuna_vsm,period_ns,6.451
jamuna_vsm,power_mw,192.774
jamuna_vsm,setup_slack_ns,0.450054
jamuna_vsm,synth_cells,21064
jamuna_vsm,timed_endpoints,33646
jamuna_vsm,wire_length_um,1.89888e+06
jamuna_vsm_eco,bench_idle_end_ns,2.39873e+06
jamuna_vsm_eco,bench_idle_start_ns,2.37873e+06
jamuna_vsm_eco,bench_map_cycles,196655
jamuna_vsm_eco,bench_sweep_end_ns,2.28378e+06
jamuna_vsm_eco,bench_sweep_start_ns,1.07653e+06
jamuna_vsm_eco,bench_taps,8
jamuna_vsm_eco,cell_area_um2,526573
jamuna_vsm_eco,core_area_um2,756109
jamuna_vsm_eco,die_area_um2,6.17916e+06
jamuna_vsm_eco,excepted_endpoints,5774
jamuna_vsm_eco,exceptions,21
jamuna_vsm_eco,hold_slack_ns,0.108949
jamuna_vsm_eco,map_pass_cycles,1024.24
jamuna_vsm_eco,max_delays_ns,6
jamuna_vsm_eco,period_ns,6.451
jamuna_vsm_eco,power_mw,258.451
jamuna_vsm_eco,setup_slack_ns,0.218853
jamuna_vsm_eco,synth_cells,20592
jamuna_vsm_eco,timed_endpoints,32922
jamuna_vsm_eco,wire_length_um,1.83768e+06
vsm_partition,bench_idle_end_ns,2.40163e+06
vsm_partition,bench_idle_start_ns,2.38163e+06
vsm_partition,bench_map_cycles,196655
vsm_partition,bench_sweep_end_ns,2.28543e+06
vsm_partition,bench_sweep_start_ns,1.07848e+06
vsm_partition,bench_taps,8
vsm_partition,cell_area_um2,507016
vsm_partition,core_area_um2,1.29185e+06
vsm_partition,die_area_um2,1.30706e+06
vsm_partition,excepted_endpoints,6
vsm_partition,exceptions,7
vsm_partition,hold_slack_ns,0.101345
vsm_partition,max_delays_ns,6
vsm_partition,period_ns,6.451
vsm_partition,power_mw,41.8538
vsm_partition,setup_slack_ns,0.264073
vsm_partition,synth_cells,25043
vsm_partition,timed_endpoints,18700
vsm_partition,wire_length_um,1.6357e+06
