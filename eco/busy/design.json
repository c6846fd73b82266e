{
  "top": "tqr_engine",
  "files": [
    "build/eco/busy/src/rtl/tqr_clock_gate.sv",
    "build/eco/busy/src/rtl/tqr_reset.sv",
    "build/eco/busy/src/rtl/tqr_fp_add.sv",
    "build/eco/busy/src/rtl/tqr_fp_mul.sv",
    "build/eco/busy/src/rtl/tqr_fp_fma.sv",
    "build/eco/busy/src/rtl/tqr_fp_sqrt_div.sv",
    "build/eco/busy/src/rtl/tqr_row_file.sv",
    "build/eco/busy/src/rtl/tqr_operand_regs.sv",
    "build/eco/busy/src/rtl/tqr_slice_control.sv",
    "build/eco/busy/src/rtl/tqr_slice.sv",
    "build/eco/busy/src/rtl/tqr_bank.sv",
    "build/eco/busy/src/rtl/tqr_tau_bank.sv",
    "build/eco/busy/src/rtl/tqr_feeder.sv",
    "build/eco/busy/src/rtl/tqr_tau_feeder.sv",
    "build/eco/busy/src/rtl/tqr_reduce.sv",
    "build/eco/busy/src/rtl/tqr_scalar.sv",
    "build/eco/busy/src/rtl/tqr_loop_monitor.sv",
    "build/eco/busy/src/rtl/tqr_panel_schedule.sv",
    "build/eco/busy/src/rtl/tqr_update_schedule.sv",
    "build/eco/busy/src/rtl/tqr_sequencer.sv",
    "build/eco/busy/src/rtl/tqr_scoreboard.sv",
    "build/eco/busy/src/rtl/tqr_stream_in.sv",
    "build/eco/busy/src/rtl/tqr_stream_out.sv",
    "build/eco/busy/src/rtl/tqr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tqr_tb",
    "files": [
      "build/eco/busy/src/tb/tqr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/busy/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/busy/src/tests/cases/",
      "+test=dense +cases=build/eco/busy/src/tests/cases/",
      "+test=reverse +cases=build/eco/busy/src/tests/cases/",
      "+test=upper +cases=build/eco/busy/src/tests/cases/",
      "+test=edge +cases=build/eco/busy/src/tests/cases/",
      "+test=errors +busy +cases=build/eco/busy/src/tests/cases/",
      "+test=onetile +cases=build/eco/busy/src/tests/cases/",
      "+test=backpressure +seed=1 +cases=build/eco/busy/src/tests/cases/",
      "+test=reset_in +cases=build/eco/busy/src/tests/cases/",
      "+test=reset_kernel +cases=build/eco/busy/src/tests/cases/",
      "+test=reset_out +cases=build/eco/busy/src/tests/cases/",
      "+test=reset_power +cases=build/eco/busy/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/busy/src/model/tqr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "tqr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tqr_engine.cfg.tcl",
    "sdc": [
      "constraints/tqr_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
