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
