name,figure,value
dmsc_part,bench_cycles,112627
dmsc_part,bench_frame_overhead_cycles,90752
dmsc_part,bench_idle_from_ns,1.26082e+06
dmsc_part,bench_idle_to_ns,1.28368e+06
dmsc_part,bench_load_from_ns,871951
dmsc_part,bench_load_to_ns,1.25738e+06
dmsc_part,bench_pixels_per_cycle,1
dmsc_part,cell_area_um2,574114
dmsc_part,core_area_um2,1.99134e+06
dmsc_part,die_area_um2,2.01612e+06
dmsc_part,excepted_endpoints,0
dmsc_part,exceptions,4
dmsc_part,hold_slack_ns,0.047492
dmsc_part,period_ns,11.428
dmsc_part,power_mw,38.7793
dmsc_part,setup_slack_ns,0.456019
dmsc_part,synth_cells,24230
dmsc_part,timed_endpoints,14874
dmsc_part,wire_length_um,1.44584e+06
dmsc_top,bench_cycles,112634
dmsc_top,bench_frame_overhead_cycles,90752
dmsc_top,bench_idle_from_ns,1.2609e+06
dmsc_top,bench_idle_to_ns,1.28376e+06
dmsc_top,bench_load_from_ns,872031
dmsc_top,bench_load_to_ns,1.25746e+06
dmsc_top,bench_pixels_per_cycle,1
dmsc_top,cell_area_um2,576674
dmsc_top,core_area_um2,1.13368e+07
dmsc_top,die_area_um2,1.13368e+07
dmsc_top,excepted_endpoints,5064
dmsc_top,exceptions,16
dmsc_top,frames_per_second,37.7322
dmsc_top,hold_slack_ns,0.053516
dmsc_top,max_delays_ns,51.428
dmsc_top,period_ns,11.428
dmsc_top,power_mw,191.7
dmsc_top,setup_slack_ns,1.6083
dmsc_top,synth_cells,13155
dmsc_top,timed_endpoints,26875
dmsc_top,wire_length_um,2.84081e+06
