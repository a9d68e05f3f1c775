name,figure,value
kewanee_trf,bench_passthrough_cycles,2
kewanee_trf,bench_power_window_end_ns,713.5
kewanee_trf,bench_power_window_start_ns,153.5
kewanee_trf,bench_row_accesses_per_cycle,4
kewanee_trf,cell_area_um2,12648.6
kewanee_trf,core_area_um2,47702.8
kewanee_trf,die_area_um2,48709.4
kewanee_trf,excepted_endpoints,0
kewanee_trf,exceptions,3
kewanee_trf,hold_slack_ns,0.000958
kewanee_trf,period_ns,1
kewanee_trf,power_mw,133.712
kewanee_trf,setup_slack_ns,0.00145
kewanee_trf,synth_cells,56519
kewanee_trf,timed_endpoints,95404
kewanee_trf,wire_length_um,1.50286e+06
