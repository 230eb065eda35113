name,figure,value
hillerod_sdm,bench_rate_window_end_ns,9767
hillerod_sdm,bench_rate_window_start_ns,2523
hillerod_sdm,bench_tone_rate_pct,100
hillerod_sdm,cell_area_um2,17777.9
hillerod_sdm,core_area_um2,84822.7
hillerod_sdm,die_area_um2,86515.4
hillerod_sdm,excepted_endpoints,448
hillerod_sdm,exceptions,28
hillerod_sdm,hold_slack_ns,0.006267
hillerod_sdm,max_delays_ns,13.1794
hillerod_sdm,period_ns,1.17942
hillerod_sdm,power_mw,113.837
hillerod_sdm,setup_slack_ns,0.014574
hillerod_sdm,synth_cells,114936
hillerod_sdm,timed_endpoints,85285
hillerod_sdm,wire_length_um,696770
