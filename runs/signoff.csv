name,figure,value
zonda_bsy,bench_gbaud,2.1254
zonda_bsy,cell_area_um2,8194.88
zonda_bsy,core_area_um2,22696.3
zonda_bsy,die_area_um2,23390.5
zonda_bsy,excepted_endpoints,1056
zonda_bsy,exceptions,20
zonda_bsy,hold_slack_ns,0.008408
zonda_bsy,logic_power_mw,11.9239
zonda_bsy,max_delays_ns,10.941
zonda_bsy,period_ns,0.941
zonda_bsy,power_mw,59.9035
zonda_bsy,setup_slack_ns,0.030592
zonda_bsy,synth_cells,47509
zonda_bsy,timed_endpoints,41938
zonda_bsy,wire_length_um,384457
zonda_bsy_1200,bench_gbaud,2.401
zonda_bsy_1200,cell_area_um2,8279.63
zonda_bsy_1200,core_area_um2,22696.3
zonda_bsy_1200,die_area_um2,23390.5
zonda_bsy_1200,excepted_endpoints,1056
zonda_bsy_1200,exceptions,20
zonda_bsy_1200,hold_slack_ns,0.008039
zonda_bsy_1200,logic_power_mw,13.6196
zonda_bsy_1200,max_delays_ns,10.833
zonda_bsy_1200,period_ns,0.833
zonda_bsy_1200,power_mw,68.0198
zonda_bsy_1200,setup_slack_ns,0.030499
zonda_bsy_1200,synth_cells,48036
zonda_bsy_1200,timed_endpoints,41938
zonda_bsy_1200,wire_length_um,390131
zonda_bsy_compact,bench_gbaud,2.1254
zonda_bsy_compact,cell_area_um2,8152.93
zonda_bsy_compact,core_area_um2,19359.1
zonda_bsy_compact,die_area_um2,19985.9
zonda_bsy_compact,excepted_endpoints,1056
zonda_bsy_compact,exceptions,20
zonda_bsy_compact,hold_slack_ns,0.008406
zonda_bsy_compact,logic_power_mw,11.424
zonda_bsy_compact,max_delays_ns,10.941
zonda_bsy_compact,period_ns,0.941
zonda_bsy_compact,power_mw,59.3979
zonda_bsy_compact,setup_slack_ns,0.031515
zonda_bsy_compact,synth_cells,47509
zonda_bsy_compact,timed_endpoints,41914
zonda_bsy_compact,wire_length_um,360411
zonda_bsy_w128,bench_gbaud,2.1254
zonda_bsy_w128,cell_area_um2,8246.4
zonda_bsy_w128,core_area_um2,22696.3
zonda_bsy_w128,die_area_um2,23390.5
zonda_bsy_w128,excepted_endpoints,1056
zonda_bsy_w128,exceptions,20
zonda_bsy_w128,hold_slack_ns,0.009008
zonda_bsy_w128,logic_power_mw,11.6093
zonda_bsy_w128,max_delays_ns,10.941
zonda_bsy_w128,period_ns,0.941
zonda_bsy_w128,power_mw,50.6191
zonda_bsy_w128,setup_slack_ns,0.029938
zonda_bsy_w128,synth_cells,47742
zonda_bsy_w128,timed_endpoints,42772
zonda_bsy_w128,wire_length_um,386295
