name,figure,value
kudus_ddp,bench_cycles,23021
kudus_ddp,bench_hit_latency_cycles,13
kudus_ddp,bench_payload_gbps,255.8
kudus_ddp,bench_throughput_gbps,271.47
kudus_ddp,cell_area_um2,13360.1
kudus_ddp,core_area_um2,44379.2
kudus_ddp,die_area_um2,46245.4
kudus_ddp,excepted_endpoints,0
kudus_ddp,exceptions,3
kudus_ddp,hold_slack_ns,0.00403
kudus_ddp,period_ns,0.943
kudus_ddp,power_mw,87.3687
kudus_ddp,setup_slack_ns,0.00229
kudus_ddp,synth_cells,71035
kudus_ddp,timed_endpoints,86440
kudus_ddp,wire_length_um,621243
