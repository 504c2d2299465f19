name,figure,value
pob_link,bench_accepted_beats_per_kcycle,1000
pob_link,bench_read_beats_per_kcycle,261.2
pob_link,bench_short_writes_per_kcycle,750.2
pob_link,cell_area_um2,5990.11
pob_link,core_area_um2,10287.6
pob_link,die_area_um2,10733.2
pob_link,excepted_endpoints,1017
pob_link,exceptions,12
pob_link,hold_slack_ns,0.005618
pob_link,max_delays_ns,1
pob_link,period_ns,1.176
pob_link,power_mw,5.50512
pob_link,setup_slack_ns,0.011946
pob_link,synth_cells,23949
pob_link,timed_endpoints,44432
pob_link,wire_length_um,244116
pob_top,bench_accepted_beats_per_kcycle,1000
pob_top,bench_read_beats_per_kcycle,261.2
pob_top,bench_short_writes_per_kcycle,750.2
pob_top,cell_area_um2,7177.15
pob_top,core_area_um2,93354
pob_top,die_area_um2,95032.7
pob_top,excepted_endpoints,202
pob_top,exceptions,12
pob_top,hold_slack_ns,0.004978
pob_top,max_delays_ns,1
pob_top,period_ns,1.176
pob_top,power_mw,84.2296
pob_top,setup_slack_ns,0.014842
pob_top,synth_cells,44749
pob_top,timed_endpoints,33726
pob_top,wire_length_um,853230
