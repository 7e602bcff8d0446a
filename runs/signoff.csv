name,figure,value
udr_shard,bench_ack_rate_pct,100
udr_shard,bench_send_latency_cycles,9
udr_shard,bench_send_rate_pct,100
udr_shard,bench_workload_end_ns,10344.1
udr_shard,bench_workload_start_ns,936.1
udr_shard,cell_area_um2,1961.02
udr_shard,core_area_um2,15250.9
udr_shard,die_area_um2,15250.9
udr_shard,excepted_endpoints,0
udr_shard,exceptions,2
udr_shard,hold_slack_ns,0.024951
udr_shard,period_ns,1.176
udr_shard,power_mw,24.4873
udr_shard,setup_slack_ns,0.131494
udr_shard,synth_cells,9774
udr_shard,timed_endpoints,12686
udr_shard,wire_length_um,145315
udr_shard-900,bench_ack_rate_pct,100
udr_shard-900,bench_send_latency_cycles,9
udr_shard-900,bench_send_rate_pct,100
udr_shard-900,bench_workload_end_ns,9781.2
udr_shard-900,bench_workload_start_ns,885.2
udr_shard-900,cell_area_um2,2003.35
udr_shard-900,core_area_um2,15250.9
udr_shard-900,die_area_um2,15250.9
udr_shard-900,excepted_endpoints,0
udr_shard-900,exceptions,2
udr_shard-900,hold_slack_ns,0.00886
udr_shard-900,period_ns,1.111
udr_shard-900,power_mw,25.4036
udr_shard-900,setup_slack_ns,0.007157
udr_shard-900,synth_cells,9774
udr_shard-900,timed_endpoints,12686
udr_shard-900,wire_length_um,147157
udr_shard-900b,bench_ack_rate_pct,100
udr_shard-900b,bench_send_latency_cycles,9
udr_shard-900b,bench_send_rate_pct,100
udr_shard-900b,bench_workload_end_ns,9781.2
udr_shard-900b,bench_workload_start_ns,885.2
udr_shard-900b,cell_area_um2,2003.35
udr_shard-900b,core_area_um2,15250.9
udr_shard-900b,die_area_um2,15250.9
udr_shard-900b,excepted_endpoints,0
udr_shard-900b,exceptions,2
udr_shard-900b,hold_slack_ns,0.008878
udr_shard-900b,period_ns,1.111
udr_shard-900b,power_mw,25.4055
udr_shard-900b,setup_slack_ns,0.006336
udr_shard-900b,synth_cells,9772
udr_shard-900b,timed_endpoints,12686
udr_shard-900b,wire_length_um,147972
udr_shard-900c,bench_ack_rate_pct,100
udr_shard-900c,bench_send_latency_cycles,9
udr_shard-900c,bench_send_rate_pct,100
udr_shard-900c,bench_workload_end_ns,9781.2
udr_shard-900c,bench_workload_start_ns,885.2
udr_shard-900c,cell_area_um2,2003.35
udr_shard-900c,core_area_um2,15250.9
udr_shard-900c,die_area_um2,15250.9
udr_shard-900c,excepted_endpoints,0
udr_shard-900c,exceptions,2
udr_shard-900c,hold_slack_ns,0.009254
udr_shard-900c,period_ns,1.111
udr_shard-900c,power_mw,25.407
udr_shard-900c,setup_slack_ns,0.005089
udr_shard-900c,synth_cells,10201
udr_shard-900c,timed_endpoints,12686
udr_shard-900c,wire_length_um,148469
udr_shard-900d,bench_ack_rate_pct,100
udr_shard-900d,bench_send_latency_cycles,9
udr_shard-900d,bench_send_rate_pct,100
udr_shard-900d,bench_workload_end_ns,9781.2
udr_shard-900d,bench_workload_start_ns,885.2
udr_shard-900d,cell_area_um2,2081.16
udr_shard-900d,core_area_um2,15250.9
udr_shard-900d,die_area_um2,15250.9
udr_shard-900d,excepted_endpoints,0
udr_shard-900d,exceptions,2
udr_shard-900d,hold_slack_ns,0.014035
udr_shard-900d,period_ns,1.111
udr_shard-900d,power_mw,25.3592
udr_shard-900d,setup_slack_ns,0.005746
udr_shard-900d,synth_cells,10044
udr_shard-900d,timed_endpoints,12768
udr_shard-900d,wire_length_um,151414
udr_shard-900e,bench_ack_rate_pct,100
udr_shard-900e,bench_send_latency_cycles,9
udr_shard-900e,bench_send_rate_pct,100
udr_shard-900e,bench_workload_end_ns,9781.2
udr_shard-900e,bench_workload_start_ns,885.2
udr_shard-900e,cell_area_um2,2094.13
udr_shard-900e,core_area_um2,15250.9
udr_shard-900e,die_area_um2,15250.9
udr_shard-900e,excepted_endpoints,0
udr_shard-900e,exceptions,2
udr_shard-900e,hold_slack_ns,0.014035
udr_shard-900e,period_ns,1.111
udr_shard-900e,power_mw,25.3779
udr_shard-900e,setup_slack_ns,0.004666
udr_shard-900e,synth_cells,10213
udr_shard-900e,timed_endpoints,12868
udr_shard-900e,wire_length_um,150286
udr_shard-eco,bench_ack_rate_pct,100
udr_shard-eco,bench_send_latency_cycles,9
udr_shard-eco,bench_send_rate_pct,100
udr_shard-eco,bench_workload_end_ns,10344.1
udr_shard-eco,bench_workload_start_ns,936.1
udr_shard-eco,cell_area_um2,2182.22
udr_shard-eco,core_area_um2,15250.9
udr_shard-eco,die_area_um2,15250.9
udr_shard-eco,excepted_endpoints,0
udr_shard-eco,exceptions,2
udr_shard-eco,hold_slack_ns,0.025474
udr_shard-eco,period_ns,1.176
udr_shard-eco,power_mw,24.7534
udr_shard-eco,setup_slack_ns,0.039509
udr_shard-eco,synth_cells,9774
udr_shard-eco,timed_endpoints,12686
udr_shard-eco,wire_length_um,146723
udr_shim,bench_ack_rate_pct,100
udr_shim,bench_send_latency_cycles,9
udr_shim,bench_send_rate_pct,100
udr_shim,bench_workload_end_ns,10344.1
udr_shim,bench_workload_start_ns,936.1
udr_shim,cell_area_um2,4603.71
udr_shim,core_area_um2,168545
udr_shim,die_area_um2,168545
udr_shim,excepted_endpoints,665
udr_shim,exceptions,15
udr_shim,hold_slack_ns,0.010567
udr_shim,max_delays_ns,11.176
udr_shim,period_ns,1.176
udr_shim,power_mw,203.173
udr_shim,setup_slack_ns,0.025738
udr_shim,synth_cells,18596
udr_shim,timed_endpoints,33647
udr_shim,wire_length_um,621013
udr_shim-900,bench_ack_rate_pct,100
udr_shim-900,bench_send_latency_cycles,9
udr_shim-900,bench_send_rate_pct,100
udr_shim-900,bench_workload_end_ns,9781.2
udr_shim-900,bench_workload_start_ns,885.2
udr_shim-900,cell_area_um2,4800.73
udr_shim-900,core_area_um2,168545
udr_shim-900,die_area_um2,168545
udr_shim-900,excepted_endpoints,665
udr_shim-900,exceptions,15
udr_shim-900,hold_slack_ns,0.010044
udr_shim-900,max_delays_ns,11.111
udr_shim-900,period_ns,1.111
udr_shim-900,power_mw,211.158
udr_shim-900,setup_slack_ns,0.005993
udr_shim-900,synth_cells,18596
udr_shim-900,timed_endpoints,33647
udr_shim-900,wire_length_um,633729
udr_shim-900b,bench_ack_rate_pct,100
udr_shim-900b,bench_send_latency_cycles,9
udr_shim-900b,bench_send_rate_pct,100
udr_shim-900b,bench_workload_end_ns,9781.2
udr_shim-900b,bench_workload_start_ns,885.2
udr_shim-900b,cell_area_um2,4800.73
udr_shim-900b,core_area_um2,168545
udr_shim-900b,die_area_um2,168545
udr_shim-900b,excepted_endpoints,665
udr_shim-900b,exceptions,15
udr_shim-900b,hold_slack_ns,0.011003
udr_shim-900b,max_delays_ns,11.111
udr_shim-900b,period_ns,1.111
udr_shim-900b,power_mw,211.174
udr_shim-900b,setup_slack_ns,0.005993
udr_shim-900b,synth_cells,18422
udr_shim-900b,timed_endpoints,33647
udr_shim-900b,wire_length_um,633731
udr_shim-900c,bench_ack_rate_pct,100
udr_shim-900c,bench_send_latency_cycles,9
udr_shim-900c,bench_send_rate_pct,100
udr_shim-900c,bench_workload_end_ns,9781.2
udr_shim-900c,bench_workload_start_ns,885.2
udr_shim-900c,cell_area_um2,4800.73
udr_shim-900c,core_area_um2,168545
udr_shim-900c,die_area_um2,168545
udr_shim-900c,excepted_endpoints,665
udr_shim-900c,exceptions,15
udr_shim-900c,hold_slack_ns,0.011003
udr_shim-900c,max_delays_ns,11.111
udr_shim-900c,period_ns,1.111
udr_shim-900c,power_mw,211.185
udr_shim-900c,setup_slack_ns,0.005993
udr_shim-900c,synth_cells,18350
udr_shim-900c,timed_endpoints,33647
udr_shim-900c,wire_length_um,633731
udr_shim-900d,bench_ack_rate_pct,100
udr_shim-900d,bench_send_latency_cycles,9
udr_shim-900d,bench_send_rate_pct,100
udr_shim-900d,bench_workload_end_ns,9781.2
udr_shim-900d,bench_workload_start_ns,885.2
udr_shim-900d,cell_area_um2,4755
udr_shim-900d,core_area_um2,168545
udr_shim-900d,die_area_um2,168545
udr_shim-900d,excepted_endpoints,677
udr_shim-900d,exceptions,15
udr_shim-900d,hold_slack_ns,0.013586
udr_shim-900d,max_delays_ns,11.111
udr_shim-900d,period_ns,1.111
udr_shim-900d,power_mw,210.788
udr_shim-900d,setup_slack_ns,0.005373
udr_shim-900d,synth_cells,18473
udr_shim-900d,timed_endpoints,33775
udr_shim-900d,wire_length_um,632618
udr_shim-900e,bench_ack_rate_pct,100
udr_shim-900e,bench_send_latency_cycles,9
udr_shim-900e,bench_send_rate_pct,100
udr_shim-900e,bench_workload_end_ns,9781.2
udr_shim-900e,bench_workload_start_ns,885.2
udr_shim-900e,cell_area_um2,4778.92
udr_shim-900e,core_area_um2,168545
udr_shim-900e,die_area_um2,168545
udr_shim-900e,excepted_endpoints,669
udr_shim-900e,exceptions,15
udr_shim-900e,hold_slack_ns,0.014087
udr_shim-900e,max_delays_ns,11.111
udr_shim-900e,period_ns,1.111
udr_shim-900e,power_mw,210.825
udr_shim-900e,setup_slack_ns,0.007114
udr_shim-900e,synth_cells,18385
udr_shim-900e,timed_endpoints,33707
udr_shim-900e,wire_length_um,645831
udr_shim-eco,bench_ack_rate_pct,100
udr_shim-eco,bench_send_latency_cycles,9
udr_shim-eco,bench_send_rate_pct,100
udr_shim-eco,bench_workload_end_ns,10344.1
udr_shim-eco,bench_workload_start_ns,936.1
udr_shim-eco,cell_area_um2,4799.9
udr_shim-eco,core_area_um2,168545
udr_shim-eco,die_area_um2,168545
udr_shim-eco,excepted_endpoints,665
udr_shim-eco,exceptions,15
udr_shim-eco,hold_slack_ns,0.012198
udr_shim-eco,max_delays_ns,11.176
udr_shim-eco,period_ns,1.176
udr_shim-eco,power_mw,205.583
udr_shim-eco,setup_slack_ns,0.013605
udr_shim-eco,synth_cells,18596
udr_shim-eco,timed_endpoints,33647
udr_shim-eco,wire_length_um,623784
