name,figure,value
vpu_cluster,bench_idle_end_ns,2489.2
vpu_cluster,bench_idle_start_ns,267.196
vpu_cluster,bench_latency_load_cycles,21
vpu_cluster,bench_latency_scale_entry0_cycles,23
vpu_cluster,bench_latency_scale_entry1_cycles,23
vpu_cluster,bench_latency_scale_prefetch_lost_cycles,0
vpu_cluster,bench_latency_scale_prefetch_worst_lost_cycles,0
vpu_cluster,bench_latency_slot_load_cycles,46
vpu_cluster,bench_latency_slot_stream_cycles,45
vpu_cluster,bench_latency_vf_cycles,20
vpu_cluster,bench_latency_vmv_cycles,10
vpu_cluster,bench_latency_vv_cycles,21
vpu_cluster,bench_latency_vv_evicted_cycles,21
vpu_cluster,bench_latency_vv_unused_cycles,21
vpu_cluster,bench_latency_vv_warm_cycles,20
vpu_cluster,bench_mxfp8_sustained_pct,94.68
vpu_cluster,bench_partial_l1_conflicts,40
vpu_cluster,bench_workload_cycles,17304
vpu_cluster,bench_workload_end_ns,23086
vpu_cluster,bench_workload_engine0_busy,17299
vpu_cluster,bench_workload_engine0_dotp,16384
vpu_cluster,bench_workload_engine1_busy,17300
vpu_cluster,bench_workload_engine1_dotp,16384
vpu_cluster,bench_workload_engine2_busy,17301
vpu_cluster,bench_workload_engine2_dotp,16384
vpu_cluster,bench_workload_engine3_busy,17302
vpu_cluster,bench_workload_engine3_dotp,16384
vpu_cluster,bench_workload_l1_conflicts,231
vpu_cluster,bench_workload_lanes,2
vpu_cluster,bench_workload_products_per_engine_cycle,7.57
vpu_cluster,bench_workload_stall_not_ready_cycles,50926
vpu_cluster,bench_workload_stall_nothing_offered_cycles,234
vpu_cluster,bench_workload_start_ns,3861.28
vpu_cluster,cell_area_um2,4526.19
vpu_cluster,core_area_um2,95491.8
vpu_cluster,die_area_um2,96846.3
vpu_cluster,excepted_endpoints,908
vpu_cluster,exceptions,18
vpu_cluster,hold_slack_ns,0.007399
vpu_cluster,max_delays_ns,1.111
vpu_cluster,period_ns,1.111
vpu_cluster,power_mw,129.476
vpu_cluster,setup_slack_ns,0.022184
vpu_cluster,synth_cells,23606
vpu_cluster,timed_endpoints,23604
vpu_cluster,wire_length_um,591163
vpu_cluster_eco,bench_idle_end_ns,2489.2
vpu_cluster_eco,bench_idle_start_ns,267.196
vpu_cluster_eco,bench_latency_load_cycles,21
vpu_cluster_eco,bench_latency_scale_entry0_cycles,23
vpu_cluster_eco,bench_latency_scale_entry1_cycles,23
vpu_cluster_eco,bench_latency_scale_prefetch_lost_cycles,0
vpu_cluster_eco,bench_latency_scale_prefetch_worst_lost_cycles,0
vpu_cluster_eco,bench_latency_slot_load_cycles,46
vpu_cluster_eco,bench_latency_slot_stream_cycles,45
vpu_cluster_eco,bench_latency_vf_cycles,20
vpu_cluster_eco,bench_latency_vmv_cycles,10
vpu_cluster_eco,bench_latency_vv_cycles,21
vpu_cluster_eco,bench_latency_vv_evicted_cycles,21
vpu_cluster_eco,bench_latency_vv_unused_cycles,21
vpu_cluster_eco,bench_latency_vv_warm_cycles,20
vpu_cluster_eco,bench_mxfp8_sustained_pct,94.68
vpu_cluster_eco,bench_partial_l1_conflicts,40
vpu_cluster_eco,bench_workload_cycles,17304
vpu_cluster_eco,bench_workload_end_ns,23086
vpu_cluster_eco,bench_workload_engine0_busy,17299
vpu_cluster_eco,bench_workload_engine0_dotp,16384
vpu_cluster_eco,bench_workload_engine1_busy,17300
vpu_cluster_eco,bench_workload_engine1_dotp,16384
vpu_cluster_eco,bench_workload_engine2_busy,17301
vpu_cluster_eco,bench_workload_engine2_dotp,16384
vpu_cluster_eco,bench_workload_engine3_busy,17302
vpu_cluster_eco,bench_workload_engine3_dotp,16384
vpu_cluster_eco,bench_workload_l1_conflicts,231
vpu_cluster_eco,bench_workload_lanes,2
vpu_cluster_eco,bench_workload_products_per_engine_cycle,7.57
vpu_cluster_eco,bench_workload_stall_not_ready_cycles,50926
vpu_cluster_eco,bench_workload_stall_nothing_offered_cycles,234
vpu_cluster_eco,bench_workload_start_ns,3861.28
vpu_cluster_eco,cell_area_um2,4824.99
vpu_cluster_eco,core_area_um2,95491.8
vpu_cluster_eco,die_area_um2,96846.3
vpu_cluster_eco,excepted_endpoints,908
vpu_cluster_eco,exceptions,18
vpu_cluster_eco,hold_slack_ns,0.007473
vpu_cluster_eco,max_delays_ns,1.111
vpu_cluster_eco,period_ns,1.111
vpu_cluster_eco,power_mw,129.058
vpu_cluster_eco,setup_slack_ns,0.029036
vpu_cluster_eco,synth_cells,23529
vpu_cluster_eco,timed_endpoints,23512
vpu_cluster_eco,wire_length_um,583051
vpu_engine,bench_idle_end_ns,2489.2
vpu_engine,bench_idle_start_ns,267.196
vpu_engine,bench_latency_load_cycles,21
vpu_engine,bench_latency_scale_entry0_cycles,23
vpu_engine,bench_latency_scale_entry1_cycles,23
vpu_engine,bench_latency_scale_prefetch_lost_cycles,0
vpu_engine,bench_latency_scale_prefetch_worst_lost_cycles,0
vpu_engine,bench_latency_slot_load_cycles,46
vpu_engine,bench_latency_slot_stream_cycles,45
vpu_engine,bench_latency_vf_cycles,20
vpu_engine,bench_latency_vmv_cycles,10
vpu_engine,bench_latency_vv_cycles,21
vpu_engine,bench_latency_vv_evicted_cycles,21
vpu_engine,bench_latency_vv_unused_cycles,21
vpu_engine,bench_latency_vv_warm_cycles,20
vpu_engine,bench_mxfp8_sustained_pct,94.68
vpu_engine,bench_partial_l1_conflicts,40
vpu_engine,bench_workload_cycles,17304
vpu_engine,bench_workload_end_ns,23086
vpu_engine,bench_workload_engine0_busy,17299
vpu_engine,bench_workload_engine0_dotp,16384
vpu_engine,bench_workload_engine1_busy,17300
vpu_engine,bench_workload_engine1_dotp,16384
vpu_engine,bench_workload_engine2_busy,17301
vpu_engine,bench_workload_engine2_dotp,16384
vpu_engine,bench_workload_engine3_busy,17302
vpu_engine,bench_workload_engine3_dotp,16384
vpu_engine,bench_workload_l1_conflicts,231
vpu_engine,bench_workload_lanes,2
vpu_engine,bench_workload_products_per_engine_cycle,7.57
vpu_engine,bench_workload_stall_not_ready_cycles,50926
vpu_engine,bench_workload_stall_nothing_offered_cycles,234
vpu_engine,bench_workload_start_ns,3861.28
vpu_engine,cell_area_um2,4536.96
vpu_engine,core_area_um2,10800.8
vpu_engine,die_area_um2,11263.3
vpu_engine,excepted_endpoints,40
vpu_engine,exceptions,6
vpu_engine,hold_slack_ns,0.013919
vpu_engine,period_ns,1.111
vpu_engine,power_mw,40.2715
vpu_engine,setup_slack_ns,0.016125
vpu_engine,synth_cells,28637
vpu_engine,timed_endpoints,21220
vpu_engine,wire_length_um,208839
vpu_engine_eco,bench_idle_end_ns,2489.2
vpu_engine_eco,bench_idle_start_ns,267.196
vpu_engine_eco,bench_latency_load_cycles,21
vpu_engine_eco,bench_latency_scale_entry0_cycles,23
vpu_engine_eco,bench_latency_scale_entry1_cycles,23
vpu_engine_eco,bench_latency_scale_prefetch_lost_cycles,0
vpu_engine_eco,bench_latency_scale_prefetch_worst_lost_cycles,0
vpu_engine_eco,bench_latency_slot_load_cycles,46
vpu_engine_eco,bench_latency_slot_stream_cycles,45
vpu_engine_eco,bench_latency_vf_cycles,20
vpu_engine_eco,bench_latency_vmv_cycles,10
vpu_engine_eco,bench_latency_vv_cycles,21
vpu_engine_eco,bench_latency_vv_evicted_cycles,21
vpu_engine_eco,bench_latency_vv_unused_cycles,21
vpu_engine_eco,bench_latency_vv_warm_cycles,20
vpu_engine_eco,bench_mxfp8_sustained_pct,94.68
vpu_engine_eco,bench_partial_l1_conflicts,40
vpu_engine_eco,bench_workload_cycles,17304
vpu_engine_eco,bench_workload_end_ns,23086
vpu_engine_eco,bench_workload_engine0_busy,17299
vpu_engine_eco,bench_workload_engine0_dotp,16384
vpu_engine_eco,bench_workload_engine1_busy,17300
vpu_engine_eco,bench_workload_engine1_dotp,16384
vpu_engine_eco,bench_workload_engine2_busy,17301
vpu_engine_eco,bench_workload_engine2_dotp,16384
vpu_engine_eco,bench_workload_engine3_busy,17302
vpu_engine_eco,bench_workload_engine3_dotp,16384
vpu_engine_eco,bench_workload_l1_conflicts,231
vpu_engine_eco,bench_workload_lanes,2
vpu_engine_eco,bench_workload_products_per_engine_cycle,7.57
vpu_engine_eco,bench_workload_stall_not_ready_cycles,50926
vpu_engine_eco,bench_workload_stall_nothing_offered_cycles,234
vpu_engine_eco,bench_workload_start_ns,3861.28
vpu_engine_eco,cell_area_um2,4508.05
vpu_engine_eco,core_area_um2,10800.8
vpu_engine_eco,die_area_um2,11263.3
vpu_engine_eco,excepted_endpoints,40
vpu_engine_eco,exceptions,6
vpu_engine_eco,hold_slack_ns,0.013534
vpu_engine_eco,period_ns,1.111
vpu_engine_eco,power_mw,40.1157
vpu_engine_eco,setup_slack_ns,0.011584
vpu_engine_eco,synth_cells,28875
vpu_engine_eco,timed_endpoints,21156
vpu_engine_eco,wire_length_um,203200
