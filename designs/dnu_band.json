{
  "top": "dnu_band",
  "files": [
    "rtl/dnu_pkg.sv",
    "rtl/dnu_clock_gate.sv",
    "rtl/dnu_reset_seen.sv",
    "rtl/dnu_clock_mux.sv",
    "rtl/dnu_sram_256x64.sv",
    "rtl/dnu_sram_256x128.sv",
    "rtl/dnu_in_fifo.sv",
    "rtl/dnu_interval_queue.sv",
    "rtl/dnu_interval_builder.sv",
    "rtl/dnu_sweep.sv",
    "rtl/dnu_present_copy.sv",
    "rtl/dnu_reciprocal.sv",
    "rtl/dnu_dose_divider.sv",
    "rtl/dnu_resolver.sv",
    "rtl/dnu_out_fifo.sv",
    "rtl/dnu_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "clk_scan_res",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan_ctl",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tonalite_dnu_tb",
    "files": [
      "rtl/dnu_sync.sv",
      "rtl/dnu_reset_sync.sv",
      "rtl/dnu_reg_file.sv",
      "rtl/dnu_reg_crossing.sv",
      "rtl/dnu_slot_decode.sv",
      "rtl/dnu_record_input.sv",
      "rtl/dnu_steering.sv",
      "rtl/dnu_record_bus.sv",
      "rtl/dnu_aligner.sv",
      "rtl/dnu_lane_output.sv",
      "rtl/dnu_status.sv",
      "rtl/tonalite_dnu.sv",
      "tb/dnu_tb_pkg.sv",
      "tb/tonalite_dnu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_band0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=errors",
      "+test=credits",
      "+test=resets",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dnu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dnu_band.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
