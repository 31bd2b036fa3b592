name,figure,value
ondes_plx,bench_cycles_per_range_cell,2
ondes_plx,cell_area_um2,897618
ondes_plx,core_area_um2,4.18364e+06
ondes_plx,die_area_um2,4.24004e+06
ondes_plx,excepted_endpoints,11984
ondes_plx,exceptions,12
ondes_plx,hold_slack_ns,0.101399
ondes_plx,max_delays_ns,58.51
ondes_plx,period_ns,8.51
ondes_plx,power_mw,60.0396
ondes_plx,setup_slack_ns,0.510115
ondes_plx,synth_cells,37014
ondes_plx,timed_endpoints,42778
ondes_plx,wire_length_um,2.91752e+06
