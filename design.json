{
  "top": "dorado",
  "files": [
    "rtl/dorado_clock_gate.sv",
    "rtl/dorado_tap_ram.sv",
    "rtl/dorado_acc_ram.sv",
    "rtl/dorado_overlap_ram.sv",
    "rtl/dorado_input.sv",
    "rtl/dorado_config.sv",
    "rtl/dorado_sched.sv",
    "rtl/dorado_hrf.sv",
    "rtl/dorado_overlap.sv",
    "rtl/dorado_fir_lane.sv",
    "rtl/dorado_grad_lane.sv",
    "rtl/dorado_update.sv",
    "rtl/dorado_reduce.sv",
    "rtl/dorado_output.sv",
    "rtl/dorado.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dorado_tb",
    "files": [
      "model/dorado_model.sv",
      "tb/dorado_stimulus.sv",
      "tb/dorado_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=packets",
      "+test=interlock",
      "+test=block_sizes",
      "+test=saturation",
      "+test=tap_select",
      "+test=mixed_group",
      "+test=adapt_toggle",
      "+test=starved",
      "+test=reset_min+reset_mid",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dorado_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}