{
  "top": "cr_slice",
  "files": [
    "rtl/cr_clock_gate.sv",
    "rtl/cr_sync.sv",
    "rtl/cr_reset_sync.sv",
    "rtl/cr_sram_rf32x46.sv",
    "rtl/cr_sram_sp128x64.sv",
    "rtl/cr_sine_table.sv",
    "rtl/cr_sincos.sv",
    "rtl/cr_phase_gen.sv",
    "rtl/cr_rotator.sv",
    "rtl/cr_slicer_pd.sv",
    "rtl/cr_pilot_check.sv",
    "rtl/cr_ctx_store.sv",
    "rtl/cr_symbol_queue.sv",
    "rtl/cr_slice_ctrl.sv",
    "rtl/cr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sarabande_cr_tb",
    "files": [
      "rtl/cr_regs.sv",
      "rtl/cr_regs_dsp.sv",
      "rtl/cr_cmd_bus.sv",
      "rtl/cr_stats.sv",
      "rtl/cr_in_dist.sv",
      "rtl/cr_out_merge.sv",
      "rtl/sarabande_cr.sv",
      "tb/sarabande_cr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collision",
      "+test=gap_break",
      "+test=idle",
      "+test=idle_slice",
      "+test=pilot_gap",
      "+test=reacq",
      "+test=reset_dsp",
      "+test=reset_cfg",
      "+test=slip_positions",
      "+test=stuck_index",
      "+test=sw_access"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/cr_slice.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cr_slice/config.mk",
    "sdc": [
      "flow/cr_slice/cr_slice.sdc"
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
