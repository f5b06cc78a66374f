name,figure,value
zonda_bsy,bench_gbaud,2.1254
zonda_bsy,cell_area_um2,8202.84
zonda_bsy,core_area_um2,22696.3
zonda_bsy,die_area_um2,23390.5
zonda_bsy,excepted_endpoints,1052
zonda_bsy,exceptions,18
zonda_bsy,hold_slack_ns,0.009249
zonda_bsy,logic_power_mw,12.0116
zonda_bsy,max_delays_ns,10.941
zonda_bsy,period_ns,0.941
zonda_bsy,power_mw,59.9958
zonda_bsy,setup_slack_ns,0.030337
zonda_bsy,synth_cells,47145
zonda_bsy,timed_endpoints,41924
zonda_bsy,wire_length_um,397791
zonda_bsy_1200,bench_gbaud,2.401
zonda_bsy_1200,cell_area_um2,8290.71
zonda_bsy_1200,core_area_um2,22696.3
zonda_bsy_1200,die_area_um2,23390.5
zonda_bsy_1200,excepted_endpoints,1052
zonda_bsy_1200,exceptions,18
zonda_bsy_1200,hold_slack_ns,0.00841
zonda_bsy_1200,logic_power_mw,13.8574
zonda_bsy_1200,max_delays_ns,10.833
zonda_bsy_1200,period_ns,0.833
zonda_bsy_1200,power_mw,68.2544
zonda_bsy_1200,setup_slack_ns,0.030065
zonda_bsy_1200,synth_cells,47862
zonda_bsy_1200,timed_endpoints,41924
zonda_bsy_1200,wire_length_um,392366
zonda_bsy_compact,bench_gbaud,2.1254
zonda_bsy_compact,cell_area_um2,8138.44
zonda_bsy_compact,core_area_um2,19359.1
zonda_bsy_compact,die_area_um2,19985.9
zonda_bsy_compact,excepted_endpoints,1052
zonda_bsy_compact,exceptions,18
zonda_bsy_compact,hold_slack_ns,0.008503
zonda_bsy_compact,logic_power_mw,11.3617
zonda_bsy_compact,max_delays_ns,10.941
zonda_bsy_compact,period_ns,0.941
zonda_bsy_compact,power_mw,59.3454
zonda_bsy_compact,setup_slack_ns,0.030471
zonda_bsy_compact,synth_cells,47145
zonda_bsy_compact,timed_endpoints,41904
zonda_bsy_compact,wire_length_um,366252
zonda_bsy_w128,bench_gbaud,2.1254
zonda_bsy_w128,cell_area_um2,8269.27
zonda_bsy_w128,core_area_um2,22696.3
zonda_bsy_w128,die_area_um2,23390.5
zonda_bsy_w128,excepted_endpoints,1052
zonda_bsy_w128,exceptions,18
zonda_bsy_w128,hold_slack_ns,0.008803
zonda_bsy_w128,logic_power_mw,11.5381
zonda_bsy_w128,max_delays_ns,10.941
zonda_bsy_w128,period_ns,0.941
zonda_bsy_w128,power_mw,50.5585
zonda_bsy_w128,setup_slack_ns,0.030315
zonda_bsy_w128,synth_cells,48004
zonda_bsy_w128,timed_endpoints,42758
zonda_bsy_w128,wire_length_um,390315
