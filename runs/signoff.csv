name,figure,value
rre,bench_mbist_cycles,5125
rre,bench_pdu_latency_cycles,11
rre,bench_segment_rate,1
rre,cell_area_um2,14361.8
rre,core_area_um2,33416
rre,die_area_um2,35047.1
rre,die_aspect_ratio,1.49014
rre,excepted_endpoints,0
rre,exceptions,5
rre,hold_slack_ns,0.010037
rre,period_ns,1.176
rre,power_mw,126.89
rre,setup_slack_ns,0.007041
rre,synth_cells,94821
rre,timed_endpoints,114322
rre,wire_length_um,728374
rre_readback,bench_mbist_cycles,5125
rre_readback,bench_pdu_latency_cycles,11
rre_readback,bench_segment_rate,1
rre_readback,cell_area_um2,13592.4
rre_readback,core_area_um2,33416
rre_readback,die_area_um2,35047.1
rre_readback,die_aspect_ratio,1.49014
rre_readback,excepted_endpoints,0
rre_readback,exceptions,5
rre_readback,hold_slack_ns,0.01
rre_readback,period_ns,1.176
rre_readback,power_mw,125.342
rre_readback,setup_slack_ns,0.000295
rre_readback,synth_cells,89926
rre_readback,timed_endpoints,108421
rre_readback,wire_length_um,726185
