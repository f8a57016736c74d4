{
  "top": "hayle_stc",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/hayle_stc.sv",
    "rtl/stc_apb_if.sv",
    "rtl/stc_capture_tap.sv",
    "rtl/stc_channel.sv",
    "rtl/stc_combiner.sv",
    "rtl/stc_core_regs.sv",
    "rtl/stc_frame.sv",
    "rtl/stc_icg.sv",
    "rtl/stc_interp.sv",
    "rtl/stc_lane_align.sv",
    "rtl/stc_lane_keep.sv",
    "rtl/stc_lane_rx.sv",
    "rtl/stc_reset_sync.sv",
    "rtl/stc_servo_in.sv",
    "rtl/stc_slice.sv",
    "rtl/stc_sram_128x64.sv",
    "rtl/stc_sram_256x32.sv",
    "rtl/stc_sync2.sv",
    "rtl/stc_sync3.sv",
    "rtl/stc_sync3_fall.sv",
    "rtl/stc_weights.sv",
    "model/macros/fakeram7_128x64.sv",
    "model/macros/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "lclk[0]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[1]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[2]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[3]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[4]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[5]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[6]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[7]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[8]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[9]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[10]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[11]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[12]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[13]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[14]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
    },
    {
      "port": "lclk[15]",
      "period_ns": 3.571428,
      "target_ns": 3.571428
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
      "+test=acceptance",
      "+test=worst_latency"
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
      "constraints/hayle_stc_func.sdc",
      "constraints/hayle_stc.sdc"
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
