name,figure,value
kudus_ddp,bench_cycles,302517
kudus_ddp,bench_hit_latency_cycles,14
kudus_ddp,bench_payload_gbps,255.66
kudus_ddp,bench_throughput_gbps,269.68
kudus_ddp,cell_area_um2,13312.7
kudus_ddp,core_area_um2,44379.2
kudus_ddp,die_area_um2,46245.4
kudus_ddp,excepted_endpoints,0
kudus_ddp,exceptions,2
kudus_ddp,hold_slack_ns,0.005348
kudus_ddp,period_ns,0.943
kudus_ddp,power_mw,83.9904
kudus_ddp,setup_slack_ns,0.016597
kudus_ddp,synth_cells,77947
kudus_ddp,timed_endpoints,91427
kudus_ddp,wire_length_um,646198
