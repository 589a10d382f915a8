{
  "top": "ppm_sync",
  "files": [
    "rtl/ppm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/ppm_fold.sv",
    "rtl/ppm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppm_sync_tb",
    "files": [
      "tb/ppm_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "ppm_fold"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppm_sync/config.tcl",
    "sdc": [
      "constraints/ppm_sync_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}