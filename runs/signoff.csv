name,figure,value
wfs_part,bench_frame_cycles,11068
wfs_part,bench_latency_frames,2
wfs_part,bench_virus_from_ns,12152.9
wfs_part,bench_virus_sample_high_min,7.87891e+06
wfs_part,bench_virus_sample_low_max,-7.88674e+06
wfs_part,bench_virus_to_ns,64236.7
wfs_part,cell_area_um2,3493.24
wfs_part,core_area_um2,8327.28
wfs_part,die_area_um2,10438.6
wfs_part,excepted_endpoints,0
wfs_part,exceptions,2
wfs_part,hold_slack_ns,0.003268
wfs_part,period_ns,0.941176
wfs_part,power_mw,33.1473
wfs_part,setup_slack_ns,0.038898
wfs_part,synth_cells,20734
wfs_part,timed_endpoints,26388
wfs_part,wire_length_um,103580
wfs_part_spare,bench_frame_cycles,11068
wfs_part_spare,bench_latency_frames,2
wfs_part_spare,bench_virus_from_ns,12152.9
wfs_part_spare,bench_virus_sample_high_min,7.87891e+06
wfs_part_spare,bench_virus_sample_low_max,-7.88674e+06
wfs_part_spare,bench_virus_to_ns,64236.7
wfs_part_spare,cell_area_um2,3514.06
wfs_part_spare,core_area_um2,8327.28
wfs_part_spare,die_area_um2,10438.6
wfs_part_spare,excepted_endpoints,0
wfs_part_spare,exceptions,2
wfs_part_spare,hold_slack_ns,0.003021
wfs_part_spare,period_ns,0.941176
wfs_part_spare,power_mw,33.1635
wfs_part_spare,setup_slack_ns,0.038898
wfs_part_spare,synth_cells,20734
wfs_part_spare,timed_endpoints,30531
wfs_part_spare,wire_length_um,103710
wfs_top,bench_frame_cycles,11068
wfs_top,bench_latency_frames,2
wfs_top,bench_virus_from_ns,12152.9
wfs_top,bench_virus_sample_high_min,7.87891e+06
wfs_top,bench_virus_sample_low_max,-7.88674e+06
wfs_top,bench_virus_to_ns,64236.7
wfs_top,cell_area_um2,9770.17
wfs_top,core_area_um2,150797
wfs_top,die_area_um2,154379
wfs_top,excepted_endpoints,616
wfs_top,exceptions,10
wfs_top,hold_slack_ns,0.01511
wfs_top,max_delays_ns,10.9412
wfs_top,period_ns,0.941176
wfs_top,power_mw,256.147
wfs_top,setup_slack_ns,0.014184
wfs_top,synth_cells,33125
wfs_top,timed_endpoints,60878
wfs_top,wire_length_um,1.39477e+06
wfs_top_eco_dropped,bench_frame_cycles,11068
wfs_top_eco_dropped,bench_latency_frames,2
wfs_top_eco_dropped,bench_virus_from_ns,12152.9
wfs_top_eco_dropped,bench_virus_sample_high_min,7.87891e+06
wfs_top_eco_dropped,bench_virus_sample_low_max,-7.88674e+06
wfs_top_eco_dropped,bench_virus_to_ns,64236.7
wfs_top_eco_dropped,cell_area_um2,9934.93
wfs_top_eco_dropped,core_area_um2,150797
wfs_top_eco_dropped,die_area_um2,154379
wfs_top_eco_dropped,excepted_endpoints,616
wfs_top_eco_dropped,exceptions,10
wfs_top_eco_dropped,hold_slack_ns,0.012302
wfs_top_eco_dropped,max_delays_ns,10.9412
wfs_top_eco_dropped,period_ns,0.941176
wfs_top_eco_dropped,power_mw,256.288
wfs_top_eco_dropped,setup_slack_ns,0.014168
wfs_top_eco_dropped,synth_cells,33295
wfs_top_eco_dropped,timed_endpoints,60938
wfs_top_eco_dropped,wire_length_um,1.39863e+06
wfs_top_eco_phase,bench_frame_cycles,11068
wfs_top_eco_phase,bench_latency_frames,2
wfs_top_eco_phase,bench_virus_from_ns,12152.9
wfs_top_eco_phase,bench_virus_sample_high_min,7.87891e+06
wfs_top_eco_phase,bench_virus_sample_low_max,-7.88674e+06
wfs_top_eco_phase,bench_virus_to_ns,64236.7
wfs_top_eco_phase,cell_area_um2,9779.94
wfs_top_eco_phase,core_area_um2,150797
wfs_top_eco_phase,die_area_um2,154379
wfs_top_eco_phase,excepted_endpoints,616
wfs_top_eco_phase,exceptions,10
wfs_top_eco_phase,hold_slack_ns,0.014917
wfs_top_eco_phase,max_delays_ns,10.9412
wfs_top_eco_phase,period_ns,0.941176
wfs_top_eco_phase,power_mw,256.149
wfs_top_eco_phase,setup_slack_ns,0.014174
wfs_top_eco_phase,synth_cells,32210
wfs_top_eco_phase,timed_endpoints,60938
wfs_top_eco_phase,wire_length_um,1.39743e+06
wfs_top_eco_status,bench_frame_cycles,11068
wfs_top_eco_status,bench_latency_frames,2
wfs_top_eco_status,bench_virus_from_ns,12152.9
wfs_top_eco_status,bench_virus_sample_high_min,7.87891e+06
wfs_top_eco_status,bench_virus_sample_low_max,-7.88674e+06
wfs_top_eco_status,bench_virus_to_ns,64236.7
wfs_top_eco_status,cell_area_um2,9934.21
wfs_top_eco_status,core_area_um2,150797
wfs_top_eco_status,die_area_um2,154379
wfs_top_eco_status,excepted_endpoints,616
wfs_top_eco_status,exceptions,10
wfs_top_eco_status,hold_slack_ns,0.012302
wfs_top_eco_status,max_delays_ns,10.9412
wfs_top_eco_status,period_ns,0.941176
wfs_top_eco_status,power_mw,256.288
wfs_top_eco_status,setup_slack_ns,0.014169
wfs_top_eco_status,synth_cells,32165
wfs_top_eco_status,timed_endpoints,68084
wfs_top_eco_status,wire_length_um,1.39857e+06
wfs_top_spare,bench_frame_cycles,11068
wfs_top_spare,bench_latency_frames,2
wfs_top_spare,bench_virus_from_ns,12152.9
wfs_top_spare,bench_virus_sample_high_min,7.87891e+06
wfs_top_spare,bench_virus_sample_low_max,-7.88674e+06
wfs_top_spare,bench_virus_to_ns,64236.7
wfs_top_spare,cell_area_um2,9934.93
wfs_top_spare,core_area_um2,150797
wfs_top_spare,die_area_um2,154379
wfs_top_spare,excepted_endpoints,616
wfs_top_spare,exceptions,10
wfs_top_spare,hold_slack_ns,0.012302
wfs_top_spare,max_delays_ns,10.9412
wfs_top_spare,period_ns,0.941176
wfs_top_spare,power_mw,256.288
wfs_top_spare,setup_slack_ns,0.014168
wfs_top_spare,synth_cells,32210
wfs_top_spare,timed_endpoints,60938
wfs_top_spare,wire_length_um,1.39861e+06
