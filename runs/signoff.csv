name,figure,value
chiniot_lse,bench_line_latency_cycles,14
chiniot_lse,bench_pixel_rate_gpix,6.376
chiniot_lse,cell_area_um2,6969.01
chiniot_lse,core_area_um2,46144.2
chiniot_lse,die_area_um2,48482.1
chiniot_lse,excepted_endpoints,180
chiniot_lse,exceptions,12
chiniot_lse,hold_slack_ns,0.01185
chiniot_lse,max_delays_ns,0.941
chiniot_lse,period_ns,0.941
chiniot_lse,power_mw,44.0687
chiniot_lse,setup_slack_ns,0.031164
chiniot_lse,synth_cells,37424
chiniot_lse,timed_endpoints,38832
chiniot_lse,wire_length_um,628416
chiniot_lse_eco,bench_line_latency_cycles,14
chiniot_lse_eco,bench_pixel_rate_gpix,6.376
chiniot_lse_eco,cell_area_um2,7034.76
chiniot_lse_eco,core_area_um2,46144.2
chiniot_lse_eco,die_area_um2,48482.1
chiniot_lse_eco,excepted_endpoints,180
chiniot_lse_eco,exceptions,12
chiniot_lse_eco,hold_slack_ns,0.01185
chiniot_lse_eco,max_delays_ns,0.941
chiniot_lse_eco,period_ns,0.941
chiniot_lse_eco,power_mw,44.0718
chiniot_lse_eco,setup_slack_ns,0.030717
chiniot_lse_eco,synth_cells,37422
chiniot_lse_eco,timed_endpoints,38836
chiniot_lse_eco,wire_length_um,629737
chiniot_lse_fast,bench_line_latency_cycles,14
chiniot_lse_fast,bench_pixel_rate_gpix,7.5
chiniot_lse_fast,cell_area_um2,7198.99
chiniot_lse_fast,core_area_um2,46144.2
chiniot_lse_fast,die_area_um2,48482.1
chiniot_lse_fast,excepted_endpoints,188
chiniot_lse_fast,exceptions,12
chiniot_lse_fast,hold_slack_ns,0.011088
chiniot_lse_fast,max_delays_ns,0.8
chiniot_lse_fast,period_ns,0.8
chiniot_lse_fast,power_mw,51.0047
chiniot_lse_fast,setup_slack_ns,0.02382
chiniot_lse_fast,synth_cells,38231
chiniot_lse_fast,timed_endpoints,38847
chiniot_lse_fast,wire_length_um,603752
chiniot_lse_metal,bench_line_latency_cycles,14
chiniot_lse_metal,bench_pixel_rate_gpix,6.376
chiniot_lse_metal,cell_area_um2,7034.76
chiniot_lse_metal,core_area_um2,46144.2
chiniot_lse_metal,die_area_um2,48482.1
chiniot_lse_metal,excepted_endpoints,180
chiniot_lse_metal,exceptions,12
chiniot_lse_metal,hold_slack_ns,0.01185
chiniot_lse_metal,max_delays_ns,0.941
chiniot_lse_metal,period_ns,0.941
chiniot_lse_metal,power_mw,44.0739
chiniot_lse_metal,setup_slack_ns,0.031202
chiniot_lse_metal,synth_cells,37342
chiniot_lse_metal,timed_endpoints,38848
chiniot_lse_metal,wire_length_um,630501
