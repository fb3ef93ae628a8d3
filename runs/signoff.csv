name,figure,value
mcr_block,bench_cycles,1308
mcr_block,bench_egress_beats_pct,100
mcr_block,bench_ingress_beats_pct,100
mcr_block,bench_workload_end_ns,587
mcr_block,bench_workload_start_ns,318
mcr_block,cell_area_um2,9584.61
mcr_block,core_area_um2,23063.9
mcr_block,die_area_um2,24400.2
mcr_block,excepted_endpoints,0
mcr_block,exceptions,2
mcr_block,hold_slack_ns,0.007366
mcr_block,period_ns,0.64
mcr_block,power_mw,252.572
mcr_block,setup_slack_ns,0.001301
mcr_block,synth_cells,41077
mcr_block,timed_endpoints,69082
mcr_block,wire_length_um,514786
mcr_ingress,bench_cycles,1308
mcr_ingress,bench_egress_beats_pct,100
mcr_ingress,bench_ingress_beats_pct,100
mcr_ingress,bench_workload_end_ns,587
mcr_ingress,bench_workload_start_ns,318
mcr_ingress,cell_area_um2,2700.61
mcr_ingress,core_area_um2,10333.4
mcr_ingress,die_area_um2,11477.4
mcr_ingress,excepted_endpoints,0
mcr_ingress,exceptions,2
mcr_ingress,hold_slack_ns,0.009001
mcr_ingress,period_ns,0.64
mcr_ingress,power_mw,136.909
mcr_ingress,setup_slack_ns,0.018926
mcr_ingress,synth_cells,10890
mcr_ingress,timed_endpoints,19616
mcr_ingress,wire_length_um,246288
mcr_top,bench_cycles,1308
mcr_top,bench_egress_beats_pct,100
mcr_top,bench_ingress_beats_pct,100
mcr_top,bench_workload_end_ns,587
mcr_top,bench_workload_start_ns,318
mcr_top,cell_area_um2,2980.75
mcr_top,core_area_um2,152511
mcr_top,die_area_um2,152679
mcr_top,excepted_endpoints,0
mcr_top,exceptions,2
mcr_top,hold_slack_ns,0.00274
mcr_top,period_ns,0.64
mcr_top,power_mw,1171.82
mcr_top,setup_slack_ns,0.007747
mcr_top,synth_cells,5267
mcr_top,timed_endpoints,21108
mcr_top,wire_length_um,641126
