name,figure,value
azores_mv,bench_cycles,124449
azores_mv,bench_in_px_per_cycle,2
azores_mv,cell_area_um2,844518
azores_mv,core_area_um2,1.43862e+07
azores_mv,die_area_um2,1.45407e+07
azores_mv,excepted_endpoints,300
azores_mv,exceptions,14
azores_mv,hold_slack_ns,0.103709
azores_mv,max_delays_ns,10
azores_mv,period_ns,11.561
azores_mv,power_mw,24.2679
azores_mv,setup_slack_ns,1.6489
azores_mv,synth_cells,27231
azores_mv,timed_endpoints,44249
azores_mv,wire_length_um,5.29233e+06
azores_mv_r105,bench_cycles,124449
azores_mv_r105,bench_in_px_per_cycle,2
azores_mv_r105,cell_area_um2,844525
azores_mv_r105,core_area_um2,1.43862e+07
azores_mv_r105,die_area_um2,1.45407e+07
azores_mv_r105,eco_changed_pct,0.00537924
azores_mv_r105,excepted_endpoints,300
azores_mv_r105,exceptions,14
azores_mv_r105,hold_slack_ns,0.103725
azores_mv_r105,max_delays_ns,10
azores_mv_r105,period_ns,9.524
azores_mv_r105,power_mw,29.4295
azores_mv_r105,setup_slack_ns,0.169722
azores_mv_r105,synth_cells,27231
azores_mv_r105,timed_endpoints,44249
azores_mv_r105,wire_length_um,5.29235e+06
azores_mv_r90,bench_cycles,124449
azores_mv_r90,bench_in_px_per_cycle,2
azores_mv_r90,cell_area_um2,844518
azores_mv_r90,core_area_um2,1.43862e+07
azores_mv_r90,die_area_um2,1.45407e+07
azores_mv_r90,eco_changed_pct,0
azores_mv_r90,excepted_endpoints,300
azores_mv_r90,exceptions,14
azores_mv_r90,hold_slack_ns,0.103709
azores_mv_r90,max_delays_ns,10
azores_mv_r90,period_ns,11.111
azores_mv_r90,power_mw,25.2454
azores_mv_r90,setup_slack_ns,1.1989
azores_mv_r90,synth_cells,27231
azores_mv_r90,timed_endpoints,44249
azores_mv_r90,wire_length_um,5.29233e+06
