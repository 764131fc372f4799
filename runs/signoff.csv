name,figure,value
evb,bench_cycles_per_record,4
evb,cell_area_um2,729978
evb,core_area_um2,3.76948e+06
evb,core_power_mw,14.5739
evb,die_area_um2,7.34466e+06
evb,excepted_endpoints,13662
evb,exceptions,17
evb,hold_slack_ns,0.104838
evb,max_delays_ns,10
evb,multicycles,-1
evb,period_ns,10
evb,power_mw,67.7054
evb,setup_slack_ns,0.157664
evb,synth_cells,27044
evb,timed_endpoints,46780
evb,wire_length_um,2.35727e+06
evb_111,bench_cycles_per_record,4
evb_111,cell_area_um2,729978
evb_111,core_area_um2,3.76948e+06
evb_111,core_power_mw,14.7757
evb_111,die_area_um2,7.34466e+06
evb_111,excepted_endpoints,13662
evb_111,exceptions,17
evb_111,hold_slack_ns,0.104838
evb_111,max_delays_ns,9
evb_111,multicycles,-1
evb_111,period_ns,9
evb_111,power_mw,70.3628
evb_111,setup_slack_ns,0.157664
evb_111,synth_cells,27044
evb_111,timed_endpoints,46780
evb_111,wire_length_um,2.35727e+06
