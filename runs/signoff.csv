name,figure,value
kohala_lzd,bench_bytes_per_cycle,32
kohala_lzd,bench_window_end_ns,2781.2
kohala_lzd,bench_window_start_ns,1002.1
kohala_lzd,cell_area_um2,19978.7
kohala_lzd,core_area_um2,32108.7
kohala_lzd,die_area_um2,33685.6
kohala_lzd,excepted_endpoints,106
kohala_lzd,exceptions,16
kohala_lzd,hold_slack_ns,0.007876
kohala_lzd,max_delays_ns,5.678
kohala_lzd,period_ns,0.678
kohala_lzd,power_mw,261.64
kohala_lzd,setup_slack_ns,0.006484
kohala_lzd,synth_cells,111354
kohala_lzd,timed_endpoints,63872
kohala_lzd,wire_length_um,1.44223e+06
kohala_lzd_eco,bench_bytes_per_cycle,32
kohala_lzd_eco,bench_window_end_ns,1288.9
kohala_lzd_eco,bench_window_start_ns,594.6
kohala_lzd_eco,cell_area_um2,18318.3
kohala_lzd_eco,core_area_um2,32108.7
kohala_lzd_eco,die_area_um2,33685.6
kohala_lzd_eco,excepted_endpoints,250
kohala_lzd_eco,exceptions,16
kohala_lzd_eco,hold_slack_ns,0.001379
kohala_lzd_eco,max_delays_ns,5.678
kohala_lzd_eco,period_ns,0.678
kohala_lzd_eco,power_mw,245.548
kohala_lzd_eco,setup_slack_ns,0.005029
kohala_lzd_eco,synth_cells,102223
kohala_lzd_eco,timed_endpoints,62604
kohala_lzd_eco,wire_length_um,1.32284e+06
