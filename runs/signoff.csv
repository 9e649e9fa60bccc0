name,figure,value
dnm_bank,bench_cycles,3319
dnm_bank,bench_cycles_per_1000_names,3319
dnm_bank,bench_steady_end_ns,31130.6
dnm_bank,bench_steady_start_ns,28110.3
dnm_bank,bench_traffic_start_ns,27476.3
dnm_bank,cell_area_um2,1924.2
dnm_bank,core_area_um2,25397.4
dnm_bank,die_area_um2,25415
dnm_bank,excepted_endpoints,4
dnm_bank,exceptions,4
dnm_bank,hold_slack_ns,0.015796
dnm_bank,max_delays_ns,0.909
dnm_bank,period_ns,0.909
dnm_bank,power_mw,24.7796
dnm_bank,setup_slack_ns,0.058539
dnm_bank,synth_cells,8901
dnm_bank,timed_endpoints,12770
dnm_bank,wire_length_um,254713
millau_dnm,bench_cycles,3319
millau_dnm,bench_cycles_per_1000_names,3319
millau_dnm,bench_steady_end_ns,31130.6
millau_dnm,bench_steady_start_ns,28110.3
millau_dnm,bench_traffic_start_ns,27476.3
millau_dnm,cell_area_um2,3654.04
millau_dnm,core_area_um2,6169.73
millau_dnm,die_area_um2,124745
millau_dnm,excepted_endpoints,3452
millau_dnm,exceptions,23
millau_dnm,hold_slack_ns,0.012429
millau_dnm,max_delays_ns,16.909
millau_dnm,period_ns,10
millau_dnm,power_mw,135.007
millau_dnm,setup_slack_ns,0.023903
millau_dnm,synth_cells,20201
millau_dnm,timed_endpoints,20248
millau_dnm,wire_length_um,245632
