name,figure,value
fpu_lane,cell_area_um2,2539.56
fpu_lane,core_area_um2,6296.9
fpu_lane,die_area_um2,7001.17
fpu_lane,excepted_endpoints,0
fpu_lane,exceptions,1
fpu_lane,hold_slack_ns,0.012524
fpu_lane,period_ns,1.111
fpu_lane,power_mw,36.3386
fpu_lane,setup_slack_ns,0.032091
fpu_lane,synth_cells,14491
fpu_lane,timed_endpoints,10470
fpu_lane,wire_length_um,107166
