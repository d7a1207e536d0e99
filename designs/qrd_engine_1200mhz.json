{
  "top": "qrd_engine",
  "files": [
    "rtl/fp32_fma.sv",
    "rtl/fp32_divsqrt.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/qrd_egress_fifo.sv",
    "rtl/qrd_stream_ingress.sv",
    "rtl/qrd_stream_egress.sv",
    "rtl/qrd_stream.sv",
    "rtl/qrd_sequencer.sv",
    "rtl/qrd_lane.sv",
    "rtl/qrd_reflector.sv",
    "rtl/qrd_normpivot.sv",
    "rtl/qrd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "qrd_tb",
    "files": [
      "tb/qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=shapes",
      "+test=shapes +seed=3 +ready=40 +gaps=30",
      "+test=narrow",
      "+test=narrow +seed=5 +gaps=40",
      "+test=rank",
      "+test=recompute",
      "+test=special",
      "+test=errors",
      "+test=reset",
      "+test=reset +seed=9 +ready=50 +gaps=20"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qrd_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "problem_cycles_over_target",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
