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
evb_rev1,bench_cycles_per_record,4
evb_rev1,cell_area_um2,692580
evb_rev1,core_area_um2,3.76948e+06
evb_rev1,die_area_um2,7.34466e+06
evb_rev1,excepted_endpoints,13382
evb_rev1,exceptions,17
evb_rev1,hold_slack_ns,0.019616
evb_rev1,max_delays_ns,10
evb_rev1,multicycles,-1
evb_rev1,period_ns,10
evb_rev1,power_mw,73.0141
evb_rev1,setup_slack_ns,0.155487
evb_rev1,synth_cells,26728
evb_rev1,timed_endpoints,46148
evb_rev1,wire_length_um,2.18103e+06
