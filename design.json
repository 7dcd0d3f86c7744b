{
  "top": "qm_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "qm_tb",
    "files": [
      "tb/qm_model.sv",
      "tb/qm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_port +seed=1",
      "+test=shares +seed=2",
      "+test=single_cell +seed=3",
      "+test=one_macro +seed=4",
      "+test=wheel_join +seed=5",
      "+test=free_list +seed=6",
      "+test=credits +seed=7",
      "+test=ring +seed=8",
      "+test=ecc +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6
  },
  "spec": "doc/specification.rst",
  "model": "tb/qm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dequeue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Binary Scheduling Wheels, sections Scheduling Wheels Algorithm and Hardware Implementation"
    ]
  }
}
