name,figure,value
dmt_encoder,bench_block_latency_cycles,8
dmt_encoder,bench_lane_latency_cycles,7
dmt_encoder,bench_mtones_per_s,539.8
dmt_encoder,bench_traffic_end_ns,221131
dmt_encoder,bench_traffic_start_ns,13212.7
dmt_encoder,cell_area_um2,598868
dmt_encoder,core_area_um2,1.74057e+06
dmt_encoder,die_area_um2,1.82345e+06
dmt_encoder,excepted_endpoints,1798
dmt_encoder,exceptions,10
dmt_encoder,hold_slack_ns,0.04992
dmt_encoder,max_delays_ns,82.852
dmt_encoder,period_ns,7.142
dmt_encoder,power_mw,66.4709
dmt_encoder,setup_slack_ns,0.370278
dmt_encoder,synth_cells,28904
dmt_encoder,timed_endpoints,22429
dmt_encoder,wire_length_um,1.94093e+06
dmt_encoder_f160,bench_block_latency_cycles,8
dmt_encoder_f160,bench_lane_latency_cycles,7
dmt_encoder_f160,bench_mtones_per_s,616.9
dmt_encoder_f160,bench_traffic_end_ns,193512
dmt_encoder_f160,bench_traffic_start_ns,11562.5
dmt_encoder_f160,cell_area_um2,615298
dmt_encoder_f160,core_area_um2,1.74057e+06
dmt_encoder_f160,die_area_um2,1.82345e+06
dmt_encoder_f160,excepted_endpoints,1802
dmt_encoder_f160,exceptions,10
dmt_encoder_f160,hold_slack_ns,0.018748
dmt_encoder_f160,max_delays_ns,77.5
dmt_encoder_f160,period_ns,6.25
dmt_encoder_f160,power_mw,76.5821
dmt_encoder_f160,setup_slack_ns,0.153004
dmt_encoder_f160,synth_cells,28904
dmt_encoder_f160,timed_endpoints,22431
dmt_encoder_f160,wire_length_um,1.9486e+06
dmt_encoder_l12,bench_block_latency_cycles,8
dmt_encoder_l12,bench_lane_latency_cycles,7
dmt_encoder_l12,bench_mtones_per_s,404.9
dmt_encoder_l12,bench_traffic_end_ns,221216
dmt_encoder_l12,bench_traffic_start_ns,13284.1
dmt_encoder_l12,cell_area_um2,459506
dmt_encoder_l12,core_area_um2,1.37162e+06
dmt_encoder_l12,die_area_um2,1.4453e+06
dmt_encoder_l12,excepted_endpoints,1496
dmt_encoder_l12,exceptions,10
dmt_encoder_l12,hold_slack_ns,0.055718
dmt_encoder_l12,max_delays_ns,82.852
dmt_encoder_l12,period_ns,7.142
dmt_encoder_l12,power_mw,49.083
dmt_encoder_l12,setup_slack_ns,0.228319
dmt_encoder_l12,synth_cells,21451
dmt_encoder_l12,timed_endpoints,17695
dmt_encoder_l12,wire_length_um,1.43043e+06
