name,figure,value
tlsrx_lane,bench_aes128_bits_per_cycle,46.54
tlsrx_lane,bench_aes256_bits_per_cycle,34.13
tlsrx_lane,bench_cycles,114706
tlsrx_lane,bench_notified_bits_per_cycle,18.74
tlsrx_lane,bench_single_lane_bits_per_cycle,11.63
tlsrx_lane,cell_area_um2,10286.3
tlsrx_lane,core_area_um2,34720.8
tlsrx_lane,die_area_um2,35580.4
tlsrx_lane,excepted_endpoints,0
tlsrx_lane,exceptions,2
tlsrx_lane,hold_slack_ns,0.007597
tlsrx_lane,period_ns,0.943
tlsrx_lane,power_mw,59.547
tlsrx_lane,setup_slack_ns,0.055527
tlsrx_lane,synth_cells,45907
tlsrx_lane,timed_endpoints,50632
tlsrx_lane,wire_length_um,584006
