name,figure,value
azores_mv,cell_area_um2,914991
azores_mv,core_area_um2,1.43862e+07
azores_mv,die_area_um2,1.45407e+07
azores_mv,hold_slack_ns,0.085003
azores_mv,period_ns,11.561
azores_mv,power_mw,39.1044
azores_mv,setup_slack_ns,2.10635
