name,figure,value
rre,bench_mbist_cycles,5125
rre,bench_pdu_latency_cycles,11
rre,bench_segment_rate,1
rre,cell_area_um2,12390.9
rre,core_area_um2,33416
rre,die_area_um2,35047.1
rre,excepted_endpoints,0
rre,exceptions,5
rre,hold_slack_ns,0.009086
rre,period_ns,1.176
rre,power_mw,123.474
rre,setup_slack_ns,0.003167
rre,synth_cells,81820
rre,timed_endpoints,99150
rre,wire_length_um,677582
