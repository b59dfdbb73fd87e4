{
  "top": "mud",
  "files": [
    "rtl/mud_sync.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sram_128x64.sv",
    "rtl/mud_sram_64x64.sv",
    "rtl/mud_stager.sv",
    "rtl/mud_prior_in.sv",
    "rtl/mud_res_out.sv",
    "rtl/mud_ring.sv",
    "rtl/mud_sequencer.sv",
    "rtl/mud_lane.sv",
    "rtl/mud_update.sv",
    "rtl/mud_output.sv",
    "rtl/mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mud_tb",
    "files": [
      "rtl/sim/fakeregfile_128x64.sv",
      "rtl/sim/fakeregfile_64x64.sv",
      "tb/mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=backpressure",
      "+test=framing",
      "+test=limits",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_minimum",
      "+test=config",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mud_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mud_func_1250.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
