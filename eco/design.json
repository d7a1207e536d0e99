{
  "top": "qrd_engine",
  "files": [
    "build/eco/src/rtl/fp32_fma.sv",
    "build/eco/src/rtl/fp32_divsqrt.sv",
    "build/eco/src/rtl/sram_sp_256x64.sv",
    "build/eco/src/rtl/sram_sp_128x64.sv",
    "build/eco/src/rtl/sram_1r1w_128x64.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/qrd_egress_fifo.sv",
    "build/eco/src/rtl/qrd_stream_ingress.sv",
    "build/eco/src/rtl/qrd_stream_egress.sv",
    "build/eco/src/rtl/qrd_stream.sv",
    "build/eco/src/rtl/qrd_sequencer.sv",
    "build/eco/src/rtl/qrd_lane.sv",
    "build/eco/src/rtl/qrd_reflector.sv",
    "build/eco/src/rtl/qrd_normpivot.sv",
    "build/eco/src/rtl/qrd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/src/tb/qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/qrd_model.py",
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
