{
  "top": "rre",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_first_set.sv",
    "rtl/rre_round_robin.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_mem_collar_2p.sv",
    "rtl/rre_mem_2p_128x64.sv",
    "rtl/rre_mem_2p_64x64.sv",
    "rtl/rre_mem_2p_32x46.sv",
    "rtl/rre_mem_1p_256x64.sv",
    "rtl/rre_mbist.sv",
    "rtl/rre_control.sv",
    "rtl/rre_edge_regfile.sv",
    "rtl/rre_op_insert.sv",
    "rtl/rre_ingress.sv",
    "rtl/rre_header.sv",
    "rtl/rre_reassembly.sv",
    "rtl/rre_pdcp.sv",
    "rtl/rre_timer.sv",
    "rtl/rre_lag_queue.sv",
    "rtl/rre_drain.sv",
    "rtl/rre_egress.sv",
    "rtl/rre_return_queue.sv",
    "rtl/rre_status_trigger.sv",
    "rtl/rre_delivery.sv",
    "rtl/rre.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rre_tb",
    "files": ["tb/rre_model.sv", "tb/rre_scoreboard.sv", "tb/rre_stimulus.sv", "tb/rre_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=mbist", "+test=reset", "+test=registers", "+test=rlc", "+test=pdcp",
                 "+test=count", "+test=stall", "+test=timers", "+test=drain", "+test=modes", "+test=random +seeds=7,8,14,40,45,54,58,3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rre_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rre/setup.tcl", "sdc": ["flow/sdc/rre_func.sdc"]},
  "goal": {"figure": "bench_segment_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
