name,figure,value
dnm_bank,bench_cycles,3319
dnm_bank,bench_cycles_per_1000_names,3319
dnm_bank,bench_steady_end_ns,32811.8
dnm_bank,bench_steady_start_ns,29492.8
dnm_bank,cell_area_um2,1911.58
dnm_bank,core_area_um2,25397.4
dnm_bank,die_area_um2,25415
dnm_bank,excepted_endpoints,4
dnm_bank,exceptions,4
dnm_bank,hold_slack_ns,0.01604
dnm_bank,max_delays_ns,1
dnm_bank,period_ns,1
dnm_bank,power_mw,39.3062
dnm_bank,setup_slack_ns,0.065622
dnm_bank,synth_cells,8685
dnm_bank,timed_endpoints,12754
dnm_bank,wire_length_um,251858
millau_dnm,bench_cycles,3319
millau_dnm,bench_cycles_per_1000_names,3319
millau_dnm,bench_steady_end_ns,32811.8
millau_dnm,bench_steady_start_ns,29492.8
millau_dnm,cell_area_um2,3658.14
millau_dnm,core_area_um2,6169.73
millau_dnm,die_area_um2,124745
millau_dnm,excepted_endpoints,3408
millau_dnm,exceptions,23
millau_dnm,hold_slack_ns,0.017696
millau_dnm,max_delays_ns,16
millau_dnm,period_ns,10
millau_dnm,power_mw,210.738
millau_dnm,setup_slack_ns,0.089871
millau_dnm,synth_cells,19948
millau_dnm,timed_endpoints,20163
millau_dnm,wire_length_um,238491
