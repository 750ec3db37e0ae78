name,figure,value
wms,bench_busy_end_ns,197547
wms,bench_busy_start_ns,1170.56
wms,bench_cycles,212099
wms,bench_idle_end_ns,200095
wms,bench_idle_start_ns,197735
wms,bench_subblock_cycles,120.38
wms,cell_area_um2,9300.63
wms,core_area_um2,41483
wms,die_area_um2,43307.7
wms,excepted_endpoints,348
wms,exceptions,16
wms,hold_slack_ns,0.008922
wms,max_delays_ns,0.943
wms,period_ns,0.943
wms,power_mw,94.7756
wms,setup_slack_ns,0.016976
wms,synth_cells,53699
wms,timed_endpoints,53915
wms,wire_length_um,475495
wms_1150,bench_busy_end_ns,182077
wms_1150,bench_busy_start_ns,1094.46
wms_1150,bench_cycles,212122
wms_1150,bench_idle_end_ns,184426
wms_1150,bench_idle_start_ns,182251
wms_1150,bench_subblock_cycles,120.38
wms_1150,cell_area_um2,9430.08
wms_1150,core_area_um2,41483
wms_1150,die_area_um2,43307.7
wms_1150,excepted_endpoints,348
wms_1150,exceptions,16
wms_1150,hold_slack_ns,0.010903
wms_1150,max_delays_ns,0.87
wms_1150,period_ns,0.87
wms_1150,power_mw,100.481
wms_1150,setup_slack_ns,0.025933
wms_1150,synth_cells,54983
wms_1150,timed_endpoints,53915
wms_1150,wire_length_um,477057
wms_1150_eco1,bench_busy_end_ns,182077
wms_1150_eco1,bench_busy_start_ns,1094.46
wms_1150_eco1,bench_cycles,212122
wms_1150_eco1,bench_idle_end_ns,184426
wms_1150_eco1,bench_idle_start_ns,182251
wms_1150_eco1,bench_subblock_cycles,120.38
wms_1150_eco1,cell_area_um2,9430.08
wms_1150_eco1,core_area_um2,41483
wms_1150_eco1,die_area_um2,43307.7
wms_1150_eco1,excepted_endpoints,348
wms_1150_eco1,exceptions,16
wms_1150_eco1,hold_slack_ns,0.010903
wms_1150_eco1,max_delays_ns,0.87
wms_1150_eco1,period_ns,0.87
wms_1150_eco1,power_mw,100.327
wms_1150_eco1,setup_slack_ns,0.002443
wms_1150_eco1,synth_cells,54983
wms_1150_eco1,timed_endpoints,53915
wms_1150_eco1,wire_length_um,477057
wms_1150_eco2,bench_busy_end_ns,182077
wms_1150_eco2,bench_busy_start_ns,1094.46
wms_1150_eco2,bench_cycles,212122
wms_1150_eco2,bench_idle_end_ns,184426
wms_1150_eco2,bench_idle_start_ns,182251
wms_1150_eco2,bench_subblock_cycles,120.38
wms_1150_eco2,cell_area_um2,9511.73
wms_1150_eco2,core_area_um2,41483
wms_1150_eco2,die_area_um2,43307.7
wms_1150_eco2,excepted_endpoints,348
wms_1150_eco2,exceptions,16
wms_1150_eco2,hold_slack_ns,0.010903
wms_1150_eco2,max_delays_ns,0.87
wms_1150_eco2,period_ns,0.87
wms_1150_eco2,power_mw,100.328
wms_1150_eco2,setup_slack_ns,0.002441
wms_1150_eco2,synth_cells,54983
wms_1150_eco2,timed_endpoints,53915
wms_1150_eco2,wire_length_um,477558
wms_1150_eco3,bench_busy_end_ns,182077
wms_1150_eco3,bench_busy_start_ns,1094.46
wms_1150_eco3,bench_cycles,212122
wms_1150_eco3,bench_idle_end_ns,184426
wms_1150_eco3,bench_idle_start_ns,182251
wms_1150_eco3,bench_subblock_cycles,120.38
wms_1150_eco3,cell_area_um2,9511.73
wms_1150_eco3,core_area_um2,41483
wms_1150_eco3,die_area_um2,43307.7
wms_1150_eco3,excepted_endpoints,352
wms_1150_eco3,exceptions,17
wms_1150_eco3,hold_slack_ns,0.010903
wms_1150_eco3,max_delays_ns,0.87
wms_1150_eco3,period_ns,0.87
wms_1150_eco3,power_mw,100.337
wms_1150_eco3,setup_slack_ns,0.002417
wms_1150_eco3,synth_cells,54127
wms_1150_eco3,timed_endpoints,53933
wms_1150_eco3,wire_length_um,478534
wms_eco1,bench_busy_end_ns,197547
wms_eco1,bench_busy_start_ns,1170.56
wms_eco1,bench_cycles,212099
wms_eco1,bench_idle_end_ns,200095
wms_eco1,bench_idle_start_ns,197735
wms_eco1,bench_subblock_cycles,120.38
wms_eco1,cell_area_um2,9301.08
wms_eco1,core_area_um2,41483
wms_eco1,die_area_um2,43307.7
wms_eco1,excepted_endpoints,348
wms_eco1,exceptions,16
wms_eco1,hold_slack_ns,0.008922
wms_eco1,max_delays_ns,0.943
wms_eco1,period_ns,0.943
wms_eco1,power_mw,94.7756
wms_eco1,setup_slack_ns,0.017049
wms_eco1,synth_cells,53752
wms_eco1,timed_endpoints,53915
wms_eco1,wire_length_um,475847
wms_eco2,bench_busy_end_ns,197547
wms_eco2,bench_busy_start_ns,1170.56
wms_eco2,bench_cycles,212099
wms_eco2,bench_idle_end_ns,200095
wms_eco2,bench_idle_start_ns,197735
wms_eco2,bench_subblock_cycles,120.38
wms_eco2,cell_area_um2,9301.08
wms_eco2,core_area_um2,41483
wms_eco2,die_area_um2,43307.7
wms_eco2,excepted_endpoints,348
wms_eco2,exceptions,16
wms_eco2,hold_slack_ns,0.008922
wms_eco2,max_delays_ns,0.943
wms_eco2,period_ns,0.943
wms_eco2,power_mw,94.645
wms_eco2,setup_slack_ns,0.011755
wms_eco2,synth_cells,53752
wms_eco2,timed_endpoints,53915
wms_eco2,wire_length_um,475847
wms_eco3,bench_busy_end_ns,197547
wms_eco3,bench_busy_start_ns,1170.56
wms_eco3,bench_cycles,212099
wms_eco3,bench_idle_end_ns,200095
wms_eco3,bench_idle_start_ns,197735
wms_eco3,bench_subblock_cycles,120.38
wms_eco3,cell_area_um2,9382.73
wms_eco3,core_area_um2,41483
wms_eco3,die_area_um2,43307.7
wms_eco3,excepted_endpoints,348
wms_eco3,exceptions,16
wms_eco3,hold_slack_ns,0.008921
wms_eco3,max_delays_ns,0.943
wms_eco3,period_ns,0.943
wms_eco3,power_mw,94.646
wms_eco3,setup_slack_ns,0.011456
wms_eco3,synth_cells,53752
wms_eco3,timed_endpoints,53915
wms_eco3,wire_length_um,476353
wms_eco4,bench_busy_end_ns,197547
wms_eco4,bench_busy_start_ns,1170.56
wms_eco4,bench_cycles,212099
wms_eco4,bench_idle_end_ns,200095
wms_eco4,bench_idle_start_ns,197735
wms_eco4,bench_subblock_cycles,120.38
wms_eco4,cell_area_um2,9382.73
wms_eco4,core_area_um2,41483
wms_eco4,die_area_um2,43307.7
wms_eco4,excepted_endpoints,352
wms_eco4,exceptions,17
wms_eco4,hold_slack_ns,0.008922
wms_eco4,max_delays_ns,0.943
wms_eco4,period_ns,0.943
wms_eco4,power_mw,94.6535
wms_eco4,setup_slack_ns,0.011626
wms_eco4,synth_cells,53702
wms_eco4,timed_endpoints,53933
wms_eco4,wire_length_um,477540
