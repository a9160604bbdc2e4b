name,figure,value
cls_pipe,bench_latency_cycles,27
cls_pipe,bench_latency_spread_cycles,0
cls_pipe,bench_lookups_per_cycle,8
cls_pipe,cell_area_um2,1407.1
cls_pipe,core_area_um2,31650.7
cls_pipe,die_area_um2,31666.2
cls_pipe,excepted_endpoints,0
cls_pipe,exceptions,2
cls_pipe,hold_slack_ns,0.009037
cls_pipe,period_ns,0.8333
cls_pipe,power_mw,122.397
cls_pipe,setup_slack_ns,0.028527
cls_pipe,synth_cells,6745
cls_pipe,timed_endpoints,11780
cls_pipe,wire_length_um,216963
ermera_cls,bench_latency_cycles,27
ermera_cls,bench_latency_spread_cycles,0
ermera_cls,bench_lookups_per_cycle,8
ermera_cls,cell_area_um2,2231.16
ermera_cls,core_area_um2,309263
ermera_cls,die_area_um2,309789
ermera_cls,excepted_endpoints,148
ermera_cls,exceptions,8
ermera_cls,hold_slack_ns,0.009146
ermera_cls,max_delays_ns,0.8333
ermera_cls,period_ns,0.8333
ermera_cls,power_mw,990.686
ermera_cls,setup_slack_ns,0.012995
ermera_cls,synth_cells,6320
ermera_cls,timed_endpoints,13996
ermera_cls,wire_length_um,623808
