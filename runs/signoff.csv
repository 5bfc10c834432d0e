name,figure,value
kudus_ddp,bench_cycles,302407
kudus_ddp,bench_hit_latency_cycles,13
kudus_ddp,bench_payload_gbps,255.61
kudus_ddp,bench_throughput_gbps,269.72
kudus_ddp,cell_area_um2,13342.5
kudus_ddp,core_area_um2,44379.2
kudus_ddp,die_area_um2,46245.4
kudus_ddp,excepted_endpoints,0
kudus_ddp,exceptions,2
kudus_ddp,hold_slack_ns,0.004914
kudus_ddp,period_ns,0.943
kudus_ddp,power_mw,84.4924
kudus_ddp,setup_slack_ns,0.010959
kudus_ddp,synth_cells,77819
kudus_ddp,timed_endpoints,91659
kudus_ddp,wire_length_um,653453
