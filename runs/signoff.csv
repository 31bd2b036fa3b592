name,figure,value
ondes_plx,bench_cycles_per_range_cell,2
ondes_plx,cell_area_um2,885202
ondes_plx,core_area_um2,4.18364e+06
ondes_plx,die_area_um2,4.24004e+06
ondes_plx,excepted_endpoints,11992
ondes_plx,exceptions,10
ondes_plx,hold_slack_ns,0.011222
ondes_plx,max_delays_ns,58.51
ondes_plx,period_ns,8.51
ondes_plx,power_mw,48.5683
ondes_plx,setup_slack_ns,1.06824
ondes_plx,synth_cells,32421
ondes_plx,timed_endpoints,42902
ondes_plx,wire_length_um,2.9342e+06
ondes_plx_130,bench_cycles_per_range_cell,2
ondes_plx_130,cell_area_um2,885202
ondes_plx_130,core_area_um2,4.18364e+06
ondes_plx_130,die_area_um2,4.24004e+06
ondes_plx_130,excepted_endpoints,11992
ondes_plx_130,exceptions,10
ondes_plx_130,hold_slack_ns,0.011222
ondes_plx_130,max_delays_ns,57.69
ondes_plx_130,period_ns,7.69
ondes_plx_130,power_mw,53.7269
ondes_plx_130,setup_slack_ns,0.248237
ondes_plx_130,synth_cells,32421
ondes_plx_130,timed_endpoints,42902
ondes_plx_130,wire_length_um,2.9342e+06
