name,figure,value
evb,bench_cycles_per_record,4
evb,cell_area_um2,692437
evb,core_area_um2,3.76948e+06
evb,die_area_um2,7.34466e+06
evb,excepted_endpoints,13380
evb,exceptions,17
evb,hold_slack_ns,0.019616
evb,max_delays_ns,10
evb,multicycles,-1
evb,period_ns,10
evb,power_mw,73.0071
evb,setup_slack_ns,0.155487
evb,synth_cells,26927
evb,timed_endpoints,46141
evb,wire_length_um,2.1781e+06
