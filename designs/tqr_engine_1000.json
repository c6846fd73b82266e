{
  "top": "tqr_engine",
  "files": [
    "rtl/tqr_clock_gate.sv",
    "rtl/tqr_reset.sv",
    "rtl/tqr_fp_add.sv",
    "rtl/tqr_fp_mul.sv",
    "rtl/tqr_fp_fma.sv",
    "rtl/tqr_fp_sqrt_div.sv",
    "rtl/tqr_row_file.sv",
    "rtl/tqr_operand_regs.sv",
    "rtl/tqr_slice_control.sv",
    "rtl/tqr_slice.sv",
    "rtl/tqr_bank.sv",
    "rtl/tqr_tau_bank.sv",
    "rtl/tqr_feeder.sv",
    "rtl/tqr_tau_feeder.sv",
    "rtl/tqr_reduce.sv",
    "rtl/tqr_scalar.sv",
    "rtl/tqr_loop_monitor.sv",
    "rtl/tqr_panel_schedule.sv",
    "rtl/tqr_update_schedule.sv",
    "rtl/tqr_sequencer.sv",
    "rtl/tqr_scoreboard.sv",
    "rtl/tqr_stream_in.sv",
    "rtl/tqr_stream_out.sv",
    "rtl/tqr_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tqr_tb",
    "files": ["tb/tqr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=reverse",
      "+test=upper",
      "+test=edge",
      "+test=errors +busy",
      "+test=backpressure +seed=1",
      "+test=reset_in",
      "+test=reset_kernel",
      "+test=reset_out",
      "+test=reset_power",
      "+test=late"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tqr_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "tqr_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/tqr_engine.cfg.tcl", "sdc": ["constraints/tqr_engine.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
