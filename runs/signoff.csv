name,figure,value
evb,bench_cycles_per_record,4
evb,cell_area_um2,722685
evb,core_area_um2,3.76948e+06
evb,core_power_mw,14.7754
evb,die_area_um2,7.34466e+06
evb,excepted_endpoints,13646
evb,exceptions,17
evb,hold_slack_ns,0.086374
evb,max_delays_ns,10
evb,multicycles,-1
evb,period_ns,10
evb,power_mw,67.9071
evb,setup_slack_ns,0.165924
evb,synth_cells,27090
evb,timed_endpoints,46740
evb,wire_length_um,2.32317e+06
evb_111,bench_cycles_per_record,4
evb_111,cell_area_um2,722685
evb_111,core_area_um2,3.76948e+06
evb_111,core_power_mw,15.3939
evb_111,die_area_um2,7.34466e+06
evb_111,excepted_endpoints,13646
evb_111,exceptions,17
evb_111,hold_slack_ns,0.086374
evb_111,max_delays_ns,9
evb_111,multicycles,-1
evb_111,period_ns,9
evb_111,power_mw,70.9811
evb_111,setup_slack_ns,0.165924
evb_111,synth_cells,27090
evb_111,timed_endpoints,46740
evb_111,wire_length_um,2.32317e+06
