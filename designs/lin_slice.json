{
  "top": "lin_slice",
  "files": [
    "rtl/lin_slice.sv",
    "rtl/slice_channel.sv",
    "rtl/slice_table_lane.sv",
    "rtl/slice_combine.sv",
    "rtl/slice_lms_step.sv",
    "rtl/slice_acc_control.sv",
    "rtl/slice_acc_lane.sv",
    "rtl/slice_coef_round.sv",
    "rtl/slice_update_engine.sv",
    "rtl/slice_window.sv",
    "rtl/slice_init.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv"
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
    "top": "thaw_lin_tb",
    "files": [
      "rtl/adapt_sequencer.sv",
      "rtl/coef_window.sv",
      "rtl/convergence_monitor.sv",
      "rtl/csr_access.sv",
      "rtl/csr_bank.sv",
      "rtl/csr_port.sv",
      "rtl/input_capture.sv",
      "rtl/input_transport.sv",
      "rtl/output_align.sv",
      "rtl/output_register.sv",
      "rtl/reset_copy.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/thaw_lin.sv",
      "tests/thaw_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hits +seed=2",
      "+test=collide +seed=3",
      "+test=dc +seed=4",
      "+test=sine +seed=5",
      "+test=noise +seed=6",
      "+test=retune +seed=7",
      "+test=csr +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=slope_range +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/thaw_lin_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lin_slice/config.mk",
    "sdc": [
      "constraints/lin_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
