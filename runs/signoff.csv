name,figure,value
spinet_fft,bench_conv_cycles,74360
spinet_fft,cell_area_um2,8736.85
spinet_fft,core_area_um2,80478.8
spinet_fft,die_area_um2,82983.3
spinet_fft,excepted_endpoints,520
spinet_fft,exceptions,16
spinet_fft,hold_slack_ns,0.010271
spinet_fft,max_delays_ns,1
spinet_fft,period_ns,1
spinet_fft,power_mw,51.7923
spinet_fft,setup_slack_ns,0.036711
spinet_fft,synth_cells,46375
spinet_fft,timed_endpoints,50599
spinet_fft,wire_length_um,425593
