name,figure,value
xtc,bench_tail_cycles,13
xtc,bench_tail_even_cycles,-234
xtc,bench_tail_latest_cycles,-38
xtc,bench_tail_latest_reset_cycles,213
xtc,bench_tail_short_cycles,-33
xtc,bench_tail_short_reset_cycles,213
xtc,bench_window_cycles,256
xtc,cell_area_um2,3.1877e+06
xtc,core_area_um2,6.32559e+06
xtc,die_area_um2,6.36881e+06
xtc,excepted_endpoints,8
xtc,exceptions,5
xtc,hold_slack_ns,0.08058
xtc,max_delays_ns,6.25
xtc,period_ns,6.25
xtc,power_mw,45.4828
xtc,setup_slack_ns,0.163945
xtc,synth_cells,103066
xtc,timed_endpoints,161163
xtc,wire_length_um,1.20281e+07
xtc_eco,bench_tail_cycles,13
xtc_eco,bench_tail_even_cycles,-234
xtc_eco,bench_tail_latest_cycles,-38
xtc_eco,bench_tail_latest_reset_cycles,213
xtc_eco,bench_tail_short_cycles,-33
xtc_eco,bench_tail_short_reset_cycles,213
xtc_eco,bench_window_cycles,256
xtc_eco,cell_area_um2,3.19965e+06
xtc_eco,core_area_um2,6.32559e+06
xtc_eco,die_area_um2,6.36881e+06
xtc_eco,excepted_endpoints,8
xtc_eco,exceptions,5
xtc_eco,hold_slack_ns,0.077964
xtc_eco,max_delays_ns,6.25
xtc_eco,period_ns,6.25
xtc_eco,power_mw,45.6451
xtc_eco,setup_slack_ns,0.22931
xtc_eco,synth_cells,100369
xtc_eco,timed_endpoints,160215
xtc_eco,wire_length_um,1.17978e+07
