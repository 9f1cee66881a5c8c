{
  "top": "vettore_lb",
  "files": [
    "rtl/vlb_pkg.sv",
    "rtl/vlb_sync.sv",
    "rtl/vlb_clock_gate.sv",
    "rtl/vlb_sram_64x64.sv",
    "rtl/vlb_fill_align.sv",
    "rtl/vlb_uop_array.sv",
    "rtl/vlb_line_store.sv",
    "rtl/vlb_pred_queue.sv",
    "rtl/vlb_detector.sv",
    "rtl/vlb_call_tracker.sv",
    "rtl/vlb_capture.sv",
    "rtl/vlb_line_ctrl.sv",
    "rtl/vlb_nest_stack.sv",
    "rtl/vlb_trip_predictor.sv",
    "rtl/vlb_exit_term.sv",
    "rtl/vlb_replay_ptr.sv",
    "rtl/vlb_replay_align.sv",
    "rtl/vlb_cfg_port.sv",
    "rtl/vlb_regs.sv",
    "rtl/vettore_lb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "macros": [{"name": "fakeregfile_64x64", "model": "models/fakeregfile_64x64.sv"}],
  "bench": {
    "top": "vlb_tb",
    "files": ["tb/vlb_tb_pkg.sv", "tb/vlb_model.sv", "tb/vlb_tb.sv"],
    "inc": ["tb/"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nest",
      "+test=lanes",
      "+test=backpressure +seed=3",
      "+test=exits",
      "+test=calls",
      "+test=reset_core +seed=5",
      "+test=reset_cfg +seed=6",
      "+test=regs",
      "+test=inval",
      "+test=random +seed=11",
      "+test=weak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vlb_model.sv",
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/vettore_lb_func.sdc"]},
  "goal": {"figure": "bench_replay_uops_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Energy Efficiency using Loop Buffer based Instruction Memory Organizations",
    "Loop buffer with forward-branch handling by the branch target buffer"
  ]}
}
