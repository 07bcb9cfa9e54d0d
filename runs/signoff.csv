name,figure,value
rtmr,bench_lane_block_cycles,16
rtmr,bench_line_block_cycles,28.71
rtmr,cell_area_um2,17751.4
rtmr,core_area_um2,33884.4
rtmr,die_area_um2,35527.8
rtmr,excepted_endpoints,4764
rtmr,exceptions,13
rtmr,hold_slack_ns,0.007247
rtmr,max_delays_ns,0.941
rtmr,period_ns,0.941176
rtmr,power_mw,94.5599
rtmr,setup_slack_ns,0.00158
rtmr,synth_cells,105424
rtmr,timed_endpoints,82054
rtmr,wire_length_um,630078
rtmr-eco,bench_lane_block_cycles,16
rtmr-eco,bench_line_block_cycles,28.71
rtmr-eco,cell_area_um2,18766.2
rtmr-eco,core_area_um2,33884.4
rtmr-eco,die_area_um2,35527.8
rtmr-eco,excepted_endpoints,3612
rtmr-eco,exceptions,13
rtmr-eco,hold_slack_ns,0.0053
rtmr-eco,max_delays_ns,0.941
rtmr-eco,period_ns,0.941176
rtmr-eco,power_mw,134.881
rtmr-eco,setup_slack_ns,0.003815
rtmr-eco,synth_cells,120528
rtmr-eco,timed_endpoints,79648
rtmr-eco,wire_length_um,632145
