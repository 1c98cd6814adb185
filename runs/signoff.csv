name,figure,value
spinet_fft,bench_conv_cycles,74360
spinet_fft,bench_pass_end_ns,139466
spinet_fft,bench_pass_fused_ns,94095
spinet_fft,bench_pass_inv_x_ns,127096
spinet_fft,bench_pass_inv_y_ns,118805
spinet_fft,bench_pass_inv_z_ns,110514
spinet_fft,bench_pass_load_ns,65140.5
spinet_fft,bench_pass_unload_ns,135370
spinet_fft,bench_pass_x_ns,69235.5
spinet_fft,bench_pass_y_ns,77513.2
spinet_fft,bench_pass_z_ns,85804.1
spinet_fft,cell_area_um2,8695.88
spinet_fft,conv_energy_nj,4408.17
spinet_fft,core_area_um2,80478.8
spinet_fft,die_area_um2,82983.3
spinet_fft,excepted_endpoints,520
spinet_fft,exceptions,16
spinet_fft,hold_slack_ns,0.008951
spinet_fft,max_delays_ns,1
spinet_fft,period_ns,1
spinet_fft,power_mw,59.2814
spinet_fft,setup_slack_ns,0.029903
spinet_fft,synth_cells,46375
spinet_fft,timed_endpoints,50599
spinet_fft,wire_length_um,421274
spinet_fft_1200,bench_conv_cycles,74364
spinet_fft_1200,bench_pass_end_ns,114241
spinet_fft_1200,bench_pass_fused_ns,76377
spinet_fft_1200,bench_pass_inv_x_ns,103867
spinet_fft_1200,bench_pass_inv_y_ns,96960.3
spinet_fft_1200,bench_pass_inv_z_ns,90054
spinet_fft_1200,bench_pass_load_ns,52253.9
spinet_fft_1200,bench_pass_unload_ns,110826
spinet_fft_1200,bench_pass_x_ns,55669.1
spinet_fft_1200,bench_pass_y_ns,62564.4
spinet_fft_1200,bench_pass_z_ns,69470.7
spinet_fft_1200,cell_area_um2,8947.75
spinet_fft_1200,conv_energy_nj,4261.87
spinet_fft_1200,core_area_um2,80478.8
spinet_fft_1200,die_area_um2,82983.3
spinet_fft_1200,excepted_endpoints,520
spinet_fft_1200,exceptions,16
spinet_fft_1200,hold_slack_ns,0.008811
spinet_fft_1200,max_delays_ns,1
spinet_fft_1200,period_ns,0.833
spinet_fft_1200,power_mw,68.8006
spinet_fft_1200,setup_slack_ns,0.031035
spinet_fft_1200,synth_cells,48787
spinet_fft_1200,timed_endpoints,50599
spinet_fft_1200,wire_length_um,436054
spinet_fft_1200_cmd_handshake,bench_conv_cycles,74364
spinet_fft_1200_cmd_handshake,bench_pass_end_ns,114241
spinet_fft_1200_cmd_handshake,bench_pass_fused_ns,76377
spinet_fft_1200_cmd_handshake,bench_pass_inv_x_ns,103867
spinet_fft_1200_cmd_handshake,bench_pass_inv_y_ns,96960.3
spinet_fft_1200_cmd_handshake,bench_pass_inv_z_ns,90054
spinet_fft_1200_cmd_handshake,bench_pass_load_ns,52253.9
spinet_fft_1200_cmd_handshake,bench_pass_unload_ns,110826
spinet_fft_1200_cmd_handshake,bench_pass_x_ns,55669.1
spinet_fft_1200_cmd_handshake,bench_pass_y_ns,62564.4
spinet_fft_1200_cmd_handshake,bench_pass_z_ns,69470.7
spinet_fft_1200_cmd_handshake,cell_area_um2,8985.17
spinet_fft_1200_cmd_handshake,conv_energy_nj,4264.89
spinet_fft_1200_cmd_handshake,core_area_um2,80478.8
spinet_fft_1200_cmd_handshake,die_area_um2,82983.3
spinet_fft_1200_cmd_handshake,excepted_endpoints,556
spinet_fft_1200_cmd_handshake,exceptions,16
spinet_fft_1200_cmd_handshake,hold_slack_ns,0.008811
spinet_fft_1200_cmd_handshake,max_delays_ns,1
spinet_fft_1200_cmd_handshake,period_ns,0.833
spinet_fft_1200_cmd_handshake,power_mw,68.8494
spinet_fft_1200_cmd_handshake,setup_slack_ns,0.031116
spinet_fft_1200_cmd_handshake,synth_cells,48787
spinet_fft_1200_cmd_handshake,timed_endpoints,50707
spinet_fft_1200_cmd_handshake,wire_length_um,440163
spinet_fft_1200_grid_hotspots,bench_conv_cycles,74364
spinet_fft_1200_grid_hotspots,bench_pass_end_ns,114241
spinet_fft_1200_grid_hotspots,bench_pass_fused_ns,76377
spinet_fft_1200_grid_hotspots,bench_pass_inv_x_ns,103867
spinet_fft_1200_grid_hotspots,bench_pass_inv_y_ns,96960.3
spinet_fft_1200_grid_hotspots,bench_pass_inv_z_ns,90054
spinet_fft_1200_grid_hotspots,bench_pass_load_ns,52253.9
spinet_fft_1200_grid_hotspots,bench_pass_unload_ns,110826
spinet_fft_1200_grid_hotspots,bench_pass_x_ns,55669.1
spinet_fft_1200_grid_hotspots,bench_pass_y_ns,62564.4
spinet_fft_1200_grid_hotspots,bench_pass_z_ns,69470.7
spinet_fft_1200_grid_hotspots,cell_area_um2,8976.79
spinet_fft_1200_grid_hotspots,conv_energy_nj,4264.42
spinet_fft_1200_grid_hotspots,core_area_um2,80478.8
spinet_fft_1200_grid_hotspots,die_area_um2,82983.3
spinet_fft_1200_grid_hotspots,excepted_endpoints,552
spinet_fft_1200_grid_hotspots,exceptions,16
spinet_fft_1200_grid_hotspots,hold_slack_ns,0.008811
spinet_fft_1200_grid_hotspots,max_delays_ns,1
spinet_fft_1200_grid_hotspots,period_ns,0.833
spinet_fft_1200_grid_hotspots,power_mw,68.8418
spinet_fft_1200_grid_hotspots,setup_slack_ns,0.03104
spinet_fft_1200_grid_hotspots,synth_cells,48984
spinet_fft_1200_grid_hotspots,timed_endpoints,50695
spinet_fft_1200_grid_hotspots,wire_length_um,439003
spinet_fft_1200_sat_passes,bench_conv_cycles,74364
spinet_fft_1200_sat_passes,bench_pass_end_ns,114241
spinet_fft_1200_sat_passes,bench_pass_fused_ns,76377
spinet_fft_1200_sat_passes,bench_pass_inv_x_ns,103867
spinet_fft_1200_sat_passes,bench_pass_inv_y_ns,96960.3
spinet_fft_1200_sat_passes,bench_pass_inv_z_ns,90054
spinet_fft_1200_sat_passes,bench_pass_load_ns,52253.9
spinet_fft_1200_sat_passes,bench_pass_unload_ns,110826
spinet_fft_1200_sat_passes,bench_pass_x_ns,55669.1
spinet_fft_1200_sat_passes,bench_pass_y_ns,62564.4
spinet_fft_1200_sat_passes,bench_pass_z_ns,69470.7
spinet_fft_1200_sat_passes,cell_area_um2,8976.79
spinet_fft_1200_sat_passes,conv_energy_nj,4263.85
spinet_fft_1200_sat_passes,core_area_um2,80478.8
spinet_fft_1200_sat_passes,die_area_um2,82983.3
spinet_fft_1200_sat_passes,excepted_endpoints,552
spinet_fft_1200_sat_passes,exceptions,16
spinet_fft_1200_sat_passes,hold_slack_ns,0.008811
spinet_fft_1200_sat_passes,max_delays_ns,1
spinet_fft_1200_sat_passes,period_ns,0.833
spinet_fft_1200_sat_passes,power_mw,68.8326
spinet_fft_1200_sat_passes,setup_slack_ns,0.031043
spinet_fft_1200_sat_passes,synth_cells,48984
spinet_fft_1200_sat_passes,timed_endpoints,50695
spinet_fft_1200_sat_passes,wire_length_um,439003
spinet_fft_clock_hotspots,bench_conv_cycles,74360
spinet_fft_clock_hotspots,bench_pass_end_ns,139466
spinet_fft_clock_hotspots,bench_pass_fused_ns,94095
spinet_fft_clock_hotspots,bench_pass_inv_x_ns,127096
spinet_fft_clock_hotspots,bench_pass_inv_y_ns,118805
spinet_fft_clock_hotspots,bench_pass_inv_z_ns,110514
spinet_fft_clock_hotspots,bench_pass_load_ns,65140.5
spinet_fft_clock_hotspots,bench_pass_unload_ns,135370
spinet_fft_clock_hotspots,bench_pass_x_ns,69235.5
spinet_fft_clock_hotspots,bench_pass_y_ns,77513.2
spinet_fft_clock_hotspots,bench_pass_z_ns,85804.1
spinet_fft_clock_hotspots,cell_area_um2,8724.03
spinet_fft_clock_hotspots,conv_energy_nj,4411.24
spinet_fft_clock_hotspots,core_area_um2,80478.8
spinet_fft_clock_hotspots,die_area_um2,82983.3
spinet_fft_clock_hotspots,excepted_endpoints,552
spinet_fft_clock_hotspots,exceptions,16
spinet_fft_clock_hotspots,hold_slack_ns,0.009023
spinet_fft_clock_hotspots,max_delays_ns,1
spinet_fft_clock_hotspots,period_ns,1
spinet_fft_clock_hotspots,power_mw,59.3227
spinet_fft_clock_hotspots,setup_slack_ns,0.02991
spinet_fft_clock_hotspots,synth_cells,46490
spinet_fft_clock_hotspots,timed_endpoints,50695
spinet_fft_clock_hotspots,wire_length_um,424919
spinet_fft_cmd_handshake,bench_conv_cycles,74360
spinet_fft_cmd_handshake,bench_pass_end_ns,139466
spinet_fft_cmd_handshake,bench_pass_fused_ns,94095
spinet_fft_cmd_handshake,bench_pass_inv_x_ns,127096
spinet_fft_cmd_handshake,bench_pass_inv_y_ns,118805
spinet_fft_cmd_handshake,bench_pass_inv_z_ns,110514
spinet_fft_cmd_handshake,bench_pass_load_ns,65140.5
spinet_fft_cmd_handshake,bench_pass_unload_ns,135370
spinet_fft_cmd_handshake,bench_pass_x_ns,69235.5
spinet_fft_cmd_handshake,bench_pass_y_ns,77513.2
spinet_fft_cmd_handshake,bench_pass_z_ns,85804.1
spinet_fft_cmd_handshake,cell_area_um2,8732.82
spinet_fft_cmd_handshake,conv_energy_nj,4411.74
spinet_fft_cmd_handshake,core_area_um2,80478.8
spinet_fft_cmd_handshake,die_area_um2,82983.3
spinet_fft_cmd_handshake,excepted_endpoints,556
spinet_fft_cmd_handshake,exceptions,16
spinet_fft_cmd_handshake,hold_slack_ns,0.009023
spinet_fft_cmd_handshake,max_delays_ns,1
spinet_fft_cmd_handshake,period_ns,1
spinet_fft_cmd_handshake,power_mw,59.3295
spinet_fft_cmd_handshake,setup_slack_ns,0.02991
spinet_fft_cmd_handshake,synth_cells,46581
spinet_fft_cmd_handshake,timed_endpoints,50707
spinet_fft_cmd_handshake,wire_length_um,426171
spinet_fft_grid_hotspots,bench_conv_cycles,74360
spinet_fft_grid_hotspots,bench_pass_end_ns,139466
spinet_fft_grid_hotspots,bench_pass_fused_ns,94095
spinet_fft_grid_hotspots,bench_pass_inv_x_ns,127096
spinet_fft_grid_hotspots,bench_pass_inv_y_ns,118805
spinet_fft_grid_hotspots,bench_pass_inv_z_ns,110514
spinet_fft_grid_hotspots,bench_pass_load_ns,65140.5
spinet_fft_grid_hotspots,bench_pass_unload_ns,135370
spinet_fft_grid_hotspots,bench_pass_x_ns,69235.5
spinet_fft_grid_hotspots,bench_pass_y_ns,77513.2
spinet_fft_grid_hotspots,bench_pass_z_ns,85804.1
spinet_fft_grid_hotspots,cell_area_um2,8724.03
spinet_fft_grid_hotspots,conv_energy_nj,4411.22
spinet_fft_grid_hotspots,core_area_um2,80478.8
spinet_fft_grid_hotspots,die_area_um2,82983.3
spinet_fft_grid_hotspots,excepted_endpoints,552
spinet_fft_grid_hotspots,exceptions,16
spinet_fft_grid_hotspots,hold_slack_ns,0.009023
spinet_fft_grid_hotspots,max_delays_ns,1
spinet_fft_grid_hotspots,period_ns,1
spinet_fft_grid_hotspots,power_mw,59.3225
spinet_fft_grid_hotspots,setup_slack_ns,0.02991
spinet_fft_grid_hotspots,synth_cells,46490
spinet_fft_grid_hotspots,timed_endpoints,50695
spinet_fft_grid_hotspots,wire_length_um,424919
spinet_fft_sat_passes,bench_conv_cycles,74360
spinet_fft_sat_passes,bench_pass_end_ns,139466
spinet_fft_sat_passes,bench_pass_fused_ns,94095
spinet_fft_sat_passes,bench_pass_inv_x_ns,127096
spinet_fft_sat_passes,bench_pass_inv_y_ns,118805
spinet_fft_sat_passes,bench_pass_inv_z_ns,110514
spinet_fft_sat_passes,bench_pass_load_ns,65140.5
spinet_fft_sat_passes,bench_pass_unload_ns,135370
spinet_fft_sat_passes,bench_pass_x_ns,69235.5
spinet_fft_sat_passes,bench_pass_y_ns,77513.2
spinet_fft_sat_passes,bench_pass_z_ns,85804.1
spinet_fft_sat_passes,cell_area_um2,8724.03
spinet_fft_sat_passes,conv_energy_nj,4410.64
spinet_fft_sat_passes,core_area_um2,80478.8
spinet_fft_sat_passes,die_area_um2,82983.3
spinet_fft_sat_passes,excepted_endpoints,552
spinet_fft_sat_passes,exceptions,16
spinet_fft_sat_passes,hold_slack_ns,0.008951
spinet_fft_sat_passes,max_delays_ns,1
spinet_fft_sat_passes,period_ns,1
spinet_fft_sat_passes,power_mw,59.3146
spinet_fft_sat_passes,setup_slack_ns,0.029903
spinet_fft_sat_passes,synth_cells,46490
spinet_fft_sat_passes,timed_endpoints,50695
spinet_fft_sat_passes,wire_length_um,424919
