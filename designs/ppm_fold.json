{
  "top": "ppm_fold",
  "files": [
    "rtl/ppm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/fold_acc_group.sv",
    "rtl/fold_crossbar.sv",
    "rtl/fold_frame_control.sv",
    "rtl/fold_guard_search.sv",
    "rtl/fold_ring.sv",
    "rtl/fold_rotator.sv",
    "rtl/fold_window_sequencer.sv",
    "rtl/fold_window_sum.sv",
    "rtl/ppm_fold.sv"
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
      "tb/models/fakeram7_256x256.sv",
      "rtl/sram_256x256.sv",
      "rtl/sync_aligner.sv",
      "rtl/sync_alignment.sv",
      "rtl/sync_control.sv",
      "rtl/sync_correlator.sv",
      "rtl/sync_fold_peak.sv",
      "rtl/sync_input.sv",
      "rtl/sync_marker_fold.sv",
      "rtl/sync_output.sv",
      "rtl/sync_picker.sv",
      "rtl/sync_pipeline.sv",
      "rtl/sync_registers.sv",
      "rtl/sync_report.sv",
      "rtl/sync_tracker.sv",
      "rtl/ppm_sync.sv",
      "tb/ppm_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_fold0",
    "plusargs": [
      "+case=workload",
      "+case=orders",
      "+case=slips",
      "+case=reset",
      "+case=restart",
      "+case=energy",
      "+case=takeover",
      "+case=fold",
      "+case=frame4096",
      "+case=wrap1025",
      "+case=control",
      "+case=lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppm_fold/config.tcl",
    "sdc": [
      "constraints/ppm_fold_func.sdc"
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