{
  "top": "tnr",
  "files": [
    "rtl/tnr_sync.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sram_128x64.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_regs_apb.sv",
    "rtl/tnr_regs_core.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr_coord_mac.sv",
    "rtl/tnr_coord_setup.sv",
    "rtl/tnr_coord.sv",
    "rtl/tnr_gyro_divide.sv",
    "rtl/tnr_gyro_multiply.sv",
    "rtl/tnr_gyro.sv",
    "rtl/tnr_band_split.sv",
    "rtl/tnr_band_locate.sv",
    "rtl/tnr_band_fetch.sv",
    "rtl/tnr_band_interp.sv",
    "rtl/tnr_band.sv",
    "rtl/tnr_pair_segment.sv",
    "rtl/tnr_pair_stream.sv",
    "rtl/tnr_pair.sv",
    "rtl/tnr_search_minimum.sv",
    "rtl/tnr_search.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb_stream_check.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=edges",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=starvation",
      "+test=errors",
      "+test=residual",
      "+test=staging",
      "+test=wide",
      "+test=race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tnr_func.sdc",
      "constraints/tnr_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
