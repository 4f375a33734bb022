{
  "top": "biak_slu",
  "files": [
    "rtl/slu_pkg.sv",
    "rtl/slu_reset_pipe.sv",
    "rtl/slu_clock_gate.sv",
    "rtl/slu_lb_ram.sv",
    "rtl/slu_sb_ram.sv",
    "rtl/slu_issue.sv",
    "rtl/slu_setup.sv",
    "rtl/slu_sequencer.sv",
    "rtl/slu_line_table.sv",
    "rtl/slu_line_buffer.sv",
    "rtl/slu_reader.sv",
    "rtl/slu_deinterleave.sv",
    "rtl/slu_pack.sv",
    "rtl/slu_xbar.sv",
    "rtl/slu_staging.sv",
    "rtl/slu_drain.sv",
    "rtl/slu_complete.sv",
    "rtl/biak_slu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "biak_slu_tb",
    "files": [
      "tb/slu_tb_pkg.sv",
      "tb/slu_tb_l1d.sv",
      "tb/slu_tb_core.sv",
      "tb/biak_slu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=shapes +seed=1",
      "+test=shapes +seed=2",
      "+test=faults +seed=1",
      "+test=kill +seed=1",
      "+test=reset +seed=1 +verilator+rand+reset+2",
      "+test=config +seed=1",
      "+test=latency +seed=1",
      "+test=long_latency",
      "+test=long_faults +seed=1",
      "+test=vectors +vec=tests/cases/basic.vec,tests/cases/config.vec",
      "+test=vectors +vec=tests/cases/faults.vec"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}