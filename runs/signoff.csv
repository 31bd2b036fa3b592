name,figure,value
ondes_plx,bench_cycles_per_range_cell,2
ondes_plx,cell_area_um2,879039
ondes_plx,core_area_um2,4.18364e+06
ondes_plx,die_area_um2,4.24004e+06
ondes_plx,excepted_endpoints,11984
ondes_plx,exceptions,12
ondes_plx,hold_slack_ns,0.048948
ondes_plx,max_delays_ns,58.51
ondes_plx,period_ns,8.51
ondes_plx,power_mw,47.7868
ondes_plx,setup_slack_ns,1.10398
ondes_plx,synth_cells,32526
ondes_plx,timed_endpoints,42898
ondes_plx,wire_length_um,2.96178e+06
ondes_plx_130,bench_cycles_per_range_cell,2
ondes_plx_130,cell_area_um2,879039
ondes_plx_130,core_area_um2,4.18364e+06
ondes_plx_130,die_area_um2,4.24004e+06
ondes_plx_130,excepted_endpoints,11984
ondes_plx_130,exceptions,12
ondes_plx_130,hold_slack_ns,0.048948
ondes_plx_130,max_delays_ns,57.69
ondes_plx_130,period_ns,7.69
ondes_plx_130,power_mw,52.8628
ondes_plx_130,setup_slack_ns,0.283979
ondes_plx_130,synth_cells,32526
ondes_plx_130,timed_endpoints,42898
ondes_plx_130,wire_length_um,2.96178e+06
