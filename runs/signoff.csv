name,figure,value
vsc,bench_alternating_accept_window_ppc,0.5224
vsc,bench_alternating_bound_ppc,0.4914
vsc,bench_alternating_drained_ppc,0.4375
vsc,bench_bits_per_primitive,45.77
vsc,bench_cycles,4144
vsc,bench_latency_cycles,5
vsc,bench_occupancy_alternating_throughput_ppc,0.5253
vsc,bench_occupancy_alternating_w_occupancy,0.9993
vsc,bench_occupancy_mesh_throughput_ppc,0.987
vsc,bench_occupancy_mesh_w_occupancy,0.9146
vsc,bench_occupancy_rows_throughput_ppc,1
vsc,bench_occupancy_rows_w_occupancy,0.9392
vsc,bench_outstanding_ack_cycles,17294
vsc,bench_outstanding_at_end,253
vsc,bench_outstanding_at_request,252
vsc,bench_outstanding_checkpoint_peak,255
vsc,bench_outstanding_end_peak,255
vsc,bench_throughput_ppc,0.9884
vsc,bench_w_occupancy,0.3908
vsc,bench_workload_end_ns,3412.6
vsc,bench_workload_start_ns,346.1
vsc,cell_area_um2,16083.9
vsc,core_area_um2,37630.9
vsc,die_area_um2,39372.1
vsc,excepted_endpoints,55411
vsc,exceptions,28
vsc,hold_slack_ns,0.007202
vsc,max_delays_ns,25.74
vsc,period_ns,0.74
vsc,power_mw,193.046
vsc,setup_slack_ns,0.009033
vsc,synth_cells,95518
vsc,timed_endpoints,245304
vsc,wire_length_um,816841
vsc_eco1,bench_alternating_bound_ppc,0.4914
vsc_eco1,bench_bits_per_primitive,45.77
vsc_eco1,bench_cycles,4144
vsc_eco1,bench_latency_cycles,5
vsc_eco1,bench_throughput_ppc,0.9884
vsc_eco1,bench_w_occupancy,0.3876
vsc_eco1,bench_workload_end_ns,3412.6
vsc_eco1,bench_workload_start_ns,346.1
vsc_eco1,cell_area_um2,15017.1
vsc_eco1,core_area_um2,35540.7
vsc_eco1,die_area_um2,37233.4
vsc_eco1,excepted_endpoints,54669
vsc_eco1,exceptions,28
vsc_eco1,hold_slack_ns,0.0076
vsc_eco1,max_delays_ns,25.74
vsc_eco1,period_ns,0.74
vsc_eco1,power_mw,188.857
vsc_eco1,setup_slack_ns,0.014999
vsc_eco1,synth_cells,90296
vsc_eco1,timed_endpoints,227287
vsc_eco1,wire_length_um,755186
vsc_eco2,bench_alternating_bound_ppc,0.4914
vsc_eco2,bench_bits_per_primitive,45.77
vsc_eco2,bench_cycles,4144
vsc_eco2,bench_latency_cycles,5
vsc_eco2,bench_throughput_ppc,0.9884
vsc_eco2,bench_w_occupancy,0.3876
vsc_eco2,bench_workload_end_ns,3412.6
vsc_eco2,bench_workload_start_ns,346.1
vsc_eco2,cell_area_um2,15023.3
vsc_eco2,core_area_um2,35540.7
vsc_eco2,die_area_um2,37233.4
vsc_eco2,excepted_endpoints,54669
vsc_eco2,exceptions,28
vsc_eco2,hold_slack_ns,0.007944
vsc_eco2,max_delays_ns,25.74
vsc_eco2,period_ns,0.74
vsc_eco2,power_mw,188.857
vsc_eco2,setup_slack_ns,0.014971
vsc_eco2,synth_cells,90296
vsc_eco2,timed_endpoints,227287
vsc_eco2,wire_length_um,755270
