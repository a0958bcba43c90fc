name,figure,value
rre,bench_mbist_cycles,5125
rre,bench_pdu_latency_cycles,11
rre,bench_segment_rate,1
rre,cell_area_um2,13589.3
rre,core_area_um2,33416
rre,die_area_um2,35047.1
rre,die_aspect_ratio,1.49014
rre,excepted_endpoints,0
rre,exceptions,5
rre,hold_slack_ns,0.01
rre,period_ns,1.176
rre,power_mw,125.335
rre,setup_slack_ns,0.00961
rre,synth_cells,89645
rre,timed_endpoints,108393
rre,wire_length_um,725411
