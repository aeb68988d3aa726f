name,figure,value
wfs_part,bench_frame_cycles,11068
wfs_part,bench_latency_frames,2
wfs_part,cell_area_um2,3497.44
wfs_part,core_area_um2,9555.27
wfs_part,die_area_um2,10461.8
wfs_part,excepted_endpoints,0
wfs_part,exceptions,2
wfs_part,hold_slack_ns,0.009181
wfs_part,period_ns,0.941176
wfs_part,power_mw,33.1737
wfs_part,setup_slack_ns,0.021213
wfs_part,synth_cells,20734
wfs_part,timed_endpoints,26388
wfs_part,wire_length_um,106311
wfs_top,bench_frame_cycles,11068
wfs_top,bench_latency_frames,2
wfs_top,cell_area_um2,6800.86
wfs_top,core_area_um2,190478
wfs_top,die_area_um2,194501
wfs_top,excepted_endpoints,616
wfs_top,exceptions,10
wfs_top,hold_slack_ns,0.012625
wfs_top,max_delays_ns,10.9412
wfs_top,period_ns,0.941176
wfs_top,power_mw,256.668
wfs_top,setup_slack_ns,0.071179
wfs_top,synth_cells,37257
wfs_top,timed_endpoints,60878
wfs_top,wire_length_um,1.72917e+06
