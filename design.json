{
  "top": "garrya_hsu",
  "files": [
    "rtl/hsu_pkg.sv",
    "rtl/hsu_apb_regs.sv",
    "rtl/hsu_cap_stream.sv",
    "rtl/hsu_clock_gate.sv",
    "rtl/hsu_config_link.sv",
    "rtl/hsu_detect.sv",
    "rtl/hsu_dilate.sv",
    "rtl/hsu_distance.sv",
    "rtl/hsu_divider.sv",
    "rtl/hsu_frame_ctrl.sv",
    "rtl/hsu_lane.sv",
    "rtl/hsu_lift_line.sv",
    "rtl/hsu_pixel_in.sv",
    "rtl/hsu_pixel_out.sv",
    "rtl/hsu_reset_sync.sv",
    "rtl/hsu_sram_256x32.sv",
    "rtl/hsu_sram_512x32.sv",
    "rtl/hsu_stats.sv",
    "rtl/hsu_sync.sv",
    "rtl/hsu_zone.sv",
    "rtl/garrya_hsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garrya_hsu_tb",
    "files": [
      "tb/hsu_ref_pkg.sv",
      "tb/garrya_hsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stars",
      "+test=commit",
      "+test=resets",
      "+test=stream",
      "+test=blanking",
      "+test=late",
      "+test=midreset",
      "+test=geometry",
      "+test=extremes",
      "+test=zone_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hsu_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_active_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
