name,figure,value
pescara_fhr,bench_frame_cycles,12431
pescara_fhr,bench_idle_end_ns,1.80594e+06
pescara_fhr,bench_idle_start_ns,1.03288e+06
pescara_fhr,cell_area_um2,1.21113e+06
pescara_fhr,core_area_um2,4.14975e+06
pescara_fhr,die_area_um2,4.24033e+06
pescara_fhr,excepted_endpoints,504
pescara_fhr,exceptions,33
pescara_fhr,hold_slack_ns,0.05769
pescara_fhr,max_delays_ns,8.333
pescara_fhr,period_ns,8.333
pescara_fhr,power_mw,4.82393
pescara_fhr,setup_slack_ns,-0.803801
pescara_fhr,synth_cells,64979
pescara_fhr,timed_endpoints,42662
pescara_fhr,wire_length_um,6.69795e+06
