{
  "top": "tonalite_dnu",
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
    "rtl/dnu_band.sv",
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
    "rtl/tonalite_dnu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan_a",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan_b",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan_c",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tonalite_dnu_tb",
    "files": [
      "tb/dnu_tb_pkg.sv",
      "tb/tonalite_dnu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=errors",
      "+test=credits",
      "+test=resets",
      "+test=shift",
      "+test=vectors",
      "+test=first_word",
            "+test=limits",
            "+test=link"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dnu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "dnu_band"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tonalite_dnu.sdc"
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
