name,figure,value
cls_pipe,bench_latency_cycles,27
cls_pipe,bench_latency_spread_cycles,0
cls_pipe,bench_lookups_per_cycle,8
cls_pipe,cell_area_um2,1406.42
cls_pipe,core_area_um2,31650.7
cls_pipe,die_area_um2,31665.3
cls_pipe,excepted_endpoints,0
cls_pipe,exceptions,2
cls_pipe,hold_slack_ns,0.004765
cls_pipe,period_ns,0.8333
cls_pipe,power_mw,60.1892
cls_pipe,setup_slack_ns,0.092664
cls_pipe,synth_cells,6770
cls_pipe,timed_endpoints,11880
cls_pipe,wire_length_um,214311
cls_pipe_1g3,bench_latency_cycles,27
cls_pipe_1g3,bench_latency_spread_cycles,0
cls_pipe_1g3,bench_lookups_per_cycle,8
cls_pipe_1g3,cell_area_um2,1406.42
cls_pipe_1g3,core_area_um2,31650.7
cls_pipe_1g3,die_area_um2,31665.3
cls_pipe_1g3,excepted_endpoints,0
cls_pipe_1g3,exceptions,2
cls_pipe_1g3,hold_slack_ns,0.004765
cls_pipe_1g3,period_ns,0.7692
cls_pipe_1g3,power_mw,61.299
cls_pipe_1g3,setup_slack_ns,0.028564
cls_pipe_1g3,synth_cells,6770
cls_pipe_1g3,timed_endpoints,11880
cls_pipe_1g3,wire_length_um,214311
cls_pipe_eco1,bench_latency_cycles,27
cls_pipe_eco1,bench_latency_spread_cycles,0
cls_pipe_eco1,bench_lookups_per_cycle,8
cls_pipe_eco1,cell_area_um2,1388.45
cls_pipe_eco1,core_area_um2,31650.7
cls_pipe_eco1,die_area_um2,31665.3
cls_pipe_eco1,excepted_endpoints,0
cls_pipe_eco1,exceptions,2
cls_pipe_eco1,hold_slack_ns,0.004613
cls_pipe_eco1,period_ns,0.8333
cls_pipe_eco1,power_mw,122.559
cls_pipe_eco1,setup_slack_ns,0.101826
cls_pipe_eco1,synth_cells,6748
cls_pipe_eco1,timed_endpoints,11836
cls_pipe_eco1,wire_length_um,220786
cls_pipe_eco1_1g3,bench_latency_cycles,27
cls_pipe_eco1_1g3,bench_latency_spread_cycles,0
cls_pipe_eco1_1g3,bench_lookups_per_cycle,8
cls_pipe_eco1_1g3,cell_area_um2,1388.45
cls_pipe_eco1_1g3,core_area_um2,31650.7
cls_pipe_eco1_1g3,die_area_um2,31665.3
cls_pipe_eco1_1g3,excepted_endpoints,0
cls_pipe_eco1_1g3,exceptions,2
cls_pipe_eco1_1g3,hold_slack_ns,0.004613
cls_pipe_eco1_1g3,period_ns,0.7692
cls_pipe_eco1_1g3,power_mw,128.86
cls_pipe_eco1_1g3,setup_slack_ns,0.037726
cls_pipe_eco1_1g3,synth_cells,6748
cls_pipe_eco1_1g3,timed_endpoints,11836
cls_pipe_eco1_1g3,wire_length_um,220786
cls_pipe_large,bench_latency_cycles,27
cls_pipe_large,bench_latency_spread_cycles,0
cls_pipe_large,bench_lookups_per_cycle,8
cls_pipe_large,cell_area_um2,1891.41
cls_pipe_large,core_area_um2,59234.5
cls_pipe_large,die_area_um2,59234.5
cls_pipe_large,excepted_endpoints,0
cls_pipe_large,exceptions,2
cls_pipe_large,hold_slack_ns,0.011535
cls_pipe_large,period_ns,0.8333
cls_pipe_large,power_mw,59.425
cls_pipe_large,setup_slack_ns,0.030967
cls_pipe_large,synth_cells,8748
cls_pipe_large,timed_endpoints,15780
cls_pipe_large,wire_length_um,414125
ermera_cls,bench_latency_cycles,27
ermera_cls,bench_latency_spread_cycles,0
ermera_cls,bench_lookups_per_cycle,8
ermera_cls,cell_area_um2,2222.44
ermera_cls,core_area_um2,309263
ermera_cls,die_area_um2,309789
ermera_cls,excepted_endpoints,148
ermera_cls,exceptions,8
ermera_cls,hold_slack_ns,0.009001
ermera_cls,max_delays_ns,0.8333
ermera_cls,period_ns,0.8333
ermera_cls,power_mw,493.324
ermera_cls,setup_slack_ns,0.06853
ermera_cls,synth_cells,6443
ermera_cls,timed_endpoints,14314
ermera_cls,wire_length_um,629065
ermera_cls_1g3,bench_latency_cycles,27
ermera_cls_1g3,bench_latency_spread_cycles,0
ermera_cls_1g3,bench_lookups_per_cycle,8
ermera_cls_1g3,cell_area_um2,2222.44
ermera_cls_1g3,core_area_um2,309263
ermera_cls_1g3,die_area_um2,309789
ermera_cls_1g3,excepted_endpoints,148
ermera_cls_1g3,exceptions,8
ermera_cls_1g3,hold_slack_ns,0.009001
ermera_cls_1g3,max_delays_ns,0.7692
ermera_cls_1g3,period_ns,0.7692
ermera_cls_1g3,power_mw,503.181
ermera_cls_1g3,setup_slack_ns,0.00443
ermera_cls_1g3,synth_cells,6443
ermera_cls_1g3,timed_endpoints,14314
ermera_cls_1g3,wire_length_um,629065
ermera_cls_eco1,bench_latency_cycles,27
ermera_cls_eco1,bench_latency_spread_cycles,0
ermera_cls_eco1,bench_lookups_per_cycle,8
ermera_cls_eco1,cell_area_um2,2256.04
ermera_cls_eco1,core_area_um2,309263
ermera_cls_eco1,die_area_um2,309789
ermera_cls_eco1,excepted_endpoints,148
ermera_cls_eco1,exceptions,8
ermera_cls_eco1,hold_slack_ns,0.008664
ermera_cls_eco1,max_delays_ns,0.8333
ermera_cls_eco1,period_ns,0.8333
ermera_cls_eco1,power_mw,992.515
ermera_cls_eco1,setup_slack_ns,0.080669
ermera_cls_eco1,synth_cells,6344
ermera_cls_eco1,timed_endpoints,14084
ermera_cls_eco1,wire_length_um,629513
ermera_cls_eco1_1g3,bench_latency_cycles,27
ermera_cls_eco1_1g3,bench_latency_spread_cycles,0
ermera_cls_eco1_1g3,bench_lookups_per_cycle,8
ermera_cls_eco1_1g3,cell_area_um2,2256.04
ermera_cls_eco1_1g3,core_area_um2,309263
ermera_cls_eco1_1g3,die_area_um2,309789
ermera_cls_eco1_1g3,excepted_endpoints,148
ermera_cls_eco1_1g3,exceptions,8
ermera_cls_eco1_1g3,hold_slack_ns,0.008664
ermera_cls_eco1_1g3,max_delays_ns,0.7692
ermera_cls_eco1_1g3,period_ns,0.7692
ermera_cls_eco1_1g3,power_mw,1043.92
ermera_cls_eco1_1g3,setup_slack_ns,0.016569
ermera_cls_eco1_1g3,synth_cells,6344
ermera_cls_eco1_1g3,timed_endpoints,14084
ermera_cls_eco1_1g3,wire_length_um,629513
ermera_cls_large,bench_latency_cycles,27
ermera_cls_large,bench_latency_spread_cycles,0
ermera_cls_large,bench_lookups_per_cycle,8
ermera_cls_large,cell_area_um2,2552.26
ermera_cls_large,core_area_um2,549581
ermera_cls_large,die_area_um2,550279
ermera_cls_large,excepted_endpoints,148
ermera_cls_large,exceptions,8
ermera_cls_large,hold_slack_ns,0.009976
ermera_cls_large,max_delays_ns,0.8333
ermera_cls_large,period_ns,0.8333
ermera_cls_large,power_mw,488.849
ermera_cls_large,setup_slack_ns,0.033373
ermera_cls_large,synth_cells,6755
ermera_cls_large,timed_endpoints,14846
ermera_cls_large,wire_length_um,805704
