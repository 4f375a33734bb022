{
  "top": "biak_slu",
  "files": [
    "build/eco/rtl/slu_pkg.sv",
    "build/eco/rtl/slu_reset_pipe.sv",
    "build/eco/rtl/slu_clock_gate.sv",
    "build/eco/rtl/slu_lb_ram.sv",
    "build/eco/rtl/slu_sb_ram.sv",
    "build/eco/rtl/slu_issue.sv",
    "build/eco/rtl/slu_setup.sv",
    "build/eco/rtl/slu_sequencer.sv",
    "build/eco/rtl/slu_line_table.sv",
    "build/eco/rtl/slu_line_buffer.sv",
    "build/eco/rtl/slu_reader.sv",
    "build/eco/rtl/slu_deinterleave.sv",
    "build/eco/rtl/slu_pack.sv",
    "build/eco/rtl/slu_xbar.sv",
    "build/eco/rtl/slu_staging.sv",
    "build/eco/rtl/slu_drain.sv",
    "build/eco/rtl/slu_complete.sv",
    "build/eco/rtl/biak_slu.sv"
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
      "build/eco/tb/slu_tb_pkg.sv",
      "build/eco/tb/slu_tb_l1d.sv",
      "build/eco/tb/slu_tb_core.sv",
      "build/eco/tb/biak_slu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +poison",
      "+test=shapes +seed=1 +poison",
      "+test=shapes +seed=2 +poison",
      "+test=faults +seed=1 +poison",
      "+test=kill +seed=1 +poison",
      "+test=reset +seed=1 +verilator+rand+reset+2 +poison",
      "+test=config +seed=1 +poison",
      "+test=latency +seed=1 +poison",
      "+test=vectors +vec=build/eco/tests/cases/basic.vec,build/eco/tests/cases/config.vec +poison",
      "+test=vectors +vec=build/eco/tests/cases/eco/faults.vec,build/eco/tests/cases/eco/poison.vec +poison",
      "+test=poison +seed=1 +poison",
      "+test=poison_mix +seed=1 +poison"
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
