name,figure,value
drumlin_fpu,bench_fma_per_cycle,8
drumlin_fpu,bench_thread1_fma_per_cycle,6.522
drumlin_fpu,cell_area_um2,4351.77
drumlin_fpu,core_area_um2,77255.8
drumlin_fpu,die_area_um2,77571.4
drumlin_fpu,excepted_endpoints,152
drumlin_fpu,exceptions,9
drumlin_fpu,hold_slack_ns,0.014383
drumlin_fpu,max_delays_ns,33.333
drumlin_fpu,period_ns,1.111
drumlin_fpu,power_mw,308.518
drumlin_fpu,setup_slack_ns,0.09418
drumlin_fpu,synth_cells,17529
drumlin_fpu,timed_endpoints,27988
drumlin_fpu,wire_length_um,581912
drumlin_fpu_1000,bench_fma_per_cycle,8
drumlin_fpu_1000,bench_thread1_fma_per_cycle,6.566
drumlin_fpu_1000,cell_area_um2,4289.28
drumlin_fpu_1000,core_area_um2,77255.8
drumlin_fpu_1000,die_area_um2,77571.4
drumlin_fpu_1000,excepted_endpoints,152
drumlin_fpu_1000,exceptions,9
drumlin_fpu_1000,hold_slack_ns,0.005216
drumlin_fpu_1000,max_delays_ns,33
drumlin_fpu_1000,period_ns,1
drumlin_fpu_1000,power_mw,338.18
drumlin_fpu_1000,setup_slack_ns,0.056932
drumlin_fpu_1000,synth_cells,17523
drumlin_fpu_1000,timed_endpoints,27988
drumlin_fpu_1000,wire_length_um,578334
drumlin_fpu_1000_eco,bench_fma_per_cycle,8
drumlin_fpu_1000_eco,bench_thread1_fma_per_cycle,6.566
drumlin_fpu_1000_eco,cell_area_um2,4317.65
drumlin_fpu_1000_eco,core_area_um2,77255.8
drumlin_fpu_1000_eco,die_area_um2,77571.4
drumlin_fpu_1000_eco,eco_instances,603
drumlin_fpu_1000_eco,excepted_endpoints,152
drumlin_fpu_1000_eco,exceptions,9
drumlin_fpu_1000_eco,hold_slack_ns,0.006423
drumlin_fpu_1000_eco,max_delays_ns,33
drumlin_fpu_1000_eco,period_ns,1
drumlin_fpu_1000_eco,power_mw,337.972
drumlin_fpu_1000_eco,setup_slack_ns,0.037571
drumlin_fpu_1000_eco,synth_cells,26299
drumlin_fpu_1000_eco,timed_endpoints,27992
drumlin_fpu_1000_eco,wire_length_um,578940
drumlin_fpu_1000_metal,bench_fma_per_cycle,8
drumlin_fpu_1000_metal,bench_thread1_fma_per_cycle,6.566
drumlin_fpu_1000_metal,cell_area_um2,4289.28
drumlin_fpu_1000_metal,core_area_um2,77255.8
drumlin_fpu_1000_metal,die_area_um2,77571.4
drumlin_fpu_1000_metal,excepted_endpoints,152
drumlin_fpu_1000_metal,exceptions,9
drumlin_fpu_1000_metal,hold_slack_ns,0.004969
drumlin_fpu_1000_metal,max_delays_ns,33
drumlin_fpu_1000_metal,metal_only_cells,0
drumlin_fpu_1000_metal,period_ns,1
drumlin_fpu_1000_metal,power_mw,338.184
drumlin_fpu_1000_metal,setup_slack_ns,0.056932
drumlin_fpu_1000_metal,synth_cells,17721
drumlin_fpu_1000_metal,timed_endpoints,27992
drumlin_fpu_1000_metal,wire_length_um,579759
drumlin_fpu_eco,bench_fma_per_cycle,8
drumlin_fpu_eco,bench_thread1_fma_per_cycle,6.522
drumlin_fpu_eco,cell_area_um2,4354.75
drumlin_fpu_eco,core_area_um2,77255.8
drumlin_fpu_eco,die_area_um2,77571.4
drumlin_fpu_eco,eco_instances,43
drumlin_fpu_eco,excepted_endpoints,152
drumlin_fpu_eco,exceptions,9
drumlin_fpu_eco,hold_slack_ns,0.013775
drumlin_fpu_eco,max_delays_ns,33.333
drumlin_fpu_eco,period_ns,1.111
drumlin_fpu_eco,power_mw,308.412
drumlin_fpu_eco,setup_slack_ns,0.084506
drumlin_fpu_eco,synth_cells,27197
drumlin_fpu_eco,timed_endpoints,27988
drumlin_fpu_eco,wire_length_um,580330
fpu_lane,cell_area_um2,2553.29
fpu_lane,core_area_um2,6296.9
fpu_lane,die_area_um2,7001.17
fpu_lane,excepted_endpoints,0
fpu_lane,exceptions,1
fpu_lane,hold_slack_ns,0.01324
fpu_lane,period_ns,1.111
fpu_lane,power_mw,36.4739
fpu_lane,setup_slack_ns,0.069752
fpu_lane,synth_cells,14491
fpu_lane,timed_endpoints,10470
fpu_lane,wire_length_um,109952
fpu_lane_1000,cell_area_um2,2579.19
fpu_lane_1000,core_area_um2,6296.9
fpu_lane_1000,die_area_um2,7001.17
fpu_lane_1000,excepted_endpoints,0
fpu_lane_1000,exceptions,1
fpu_lane_1000,hold_slack_ns,0.010684
fpu_lane_1000,period_ns,1
fpu_lane_1000,power_mw,39.9097
fpu_lane_1000,setup_slack_ns,0.042316
fpu_lane_1000,synth_cells,14601
fpu_lane_1000,timed_endpoints,10470
fpu_lane_1000,wire_length_um,107515
