name,figure,value
tlsrx,bench_aes128_bits_per_cycle,46.54
tlsrx,bench_aes256_bits_per_cycle,34.13
tlsrx,bench_cycles,114706
tlsrx,bench_notified_bits_per_cycle,18.74
tlsrx,bench_single_lane_bits_per_cycle,11.63
tlsrx,cell_area_um2,12451.2
tlsrx,core_area_um2,317217
tlsrx,die_area_um2,319655
tlsrx,excepted_endpoints,9068
tlsrx,exceptions,12
tlsrx,hold_slack_ns,0.007406
tlsrx,max_delays_ns,12.6645
tlsrx,period_ns,0.943
tlsrx,power_mw,273.211
tlsrx,setup_slack_ns,0.037301
tlsrx,synth_cells,39704
tlsrx,timed_endpoints,52784
tlsrx,wire_length_um,1.61158e+06
tlsrx_lane,bench_aes128_bits_per_cycle,46.54
tlsrx_lane,bench_aes256_bits_per_cycle,34.13
tlsrx_lane,bench_cycles,114706
tlsrx_lane,bench_notified_bits_per_cycle,18.74
tlsrx_lane,bench_single_lane_bits_per_cycle,11.63
tlsrx_lane,cell_area_um2,10456.7
tlsrx_lane,core_area_um2,34720.8
tlsrx_lane,die_area_um2,35580.4
tlsrx_lane,excepted_endpoints,0
tlsrx_lane,exceptions,2
tlsrx_lane,hold_slack_ns,0.0078
tlsrx_lane,period_ns,0.943
tlsrx_lane,power_mw,60.1141
tlsrx_lane,setup_slack_ns,0.033191
tlsrx_lane,synth_cells,45528
tlsrx_lane,timed_endpoints,50632
tlsrx_lane,wire_length_um,641681
