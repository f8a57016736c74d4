{
  "top": "hayle_stc",
  "files": [
    "build/eco/source/rtl/stc_pkg.sv",
    "build/eco/source/rtl/hayle_stc.sv",
    "build/eco/source/rtl/stc_apb_if.sv",
    "build/eco/source/rtl/stc_capture_tap.sv",
    "build/eco/source/rtl/stc_channel.sv",
    "build/eco/source/rtl/stc_combiner.sv",
    "build/eco/source/rtl/stc_core_regs.sv",
    "build/eco/source/rtl/stc_frame.sv",
    "build/eco/source/rtl/stc_icg.sv",
    "build/eco/source/rtl/stc_interp.sv",
    "build/eco/source/rtl/stc_lane_align.sv",
    "build/eco/source/rtl/stc_lane_keep.sv",
    "build/eco/source/rtl/stc_lane_rx.sv",
    "build/eco/source/rtl/stc_reset_sync.sv",
    "build/eco/source/rtl/stc_servo_in.sv",
    "build/eco/source/rtl/stc_slice.sv",
    "build/eco/source/rtl/stc_sram_128x64.sv",
    "build/eco/source/rtl/stc_sram_256x32.sv",
    "build/eco/source/rtl/stc_sync2.sv",
    "build/eco/source/rtl/stc_sync3.sv",
    "build/eco/source/rtl/stc_weights.sv",
    "model/macros/fakeram7_128x64.sv",
    "model/macros/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lclk[0]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[1]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[2]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[3]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[4]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[5]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[6]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[7]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[8]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[9]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[10]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[11]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[12]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[13]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[14]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lclk[15]",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hayle_stc_tb",
    "files": [
      "model/stc_model_pkg.sv",
      "tb/hayle_stc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=resets",
      "+test=lane_stop",
      "+test=servo_edges",
      "+test=apb_collide",
      "+test=capture",
      "+test=slot_edges",
      "+test=keep_rules",
      "+test=test_mode",
      "+test=acceptance"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "stc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hayle_stc/config.mk",
    "sdc": [
      "constraints/hayle_stc_1250_func.sdc",
      "constraints/hayle_stc.sdc",
      "eco/hayle_stc_eco.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hayle-STC specification",
      "Interface of Hayle-STC"
    ]
  }
}
