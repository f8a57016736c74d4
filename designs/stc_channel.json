{
  "top": "stc_channel",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/stc_capture_tap.sv",
    "rtl/stc_channel.sv",
    "rtl/stc_combiner.sv",
    "rtl/stc_icg.sv",
    "rtl/stc_lane_align.sv",
    "rtl/stc_lane_rx.sv",
    "rtl/stc_reset_sync.sv",
    "rtl/stc_sync2.sv",
    "rtl/stc_sync3.sv",
    "rtl/stc_sync3_fall.sv",
    "rtl/stc_weights.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hayle_stc_tb",
    "files": [
      "rtl/hayle_stc.sv",
      "rtl/stc_apb_if.sv",
      "rtl/stc_core_regs.sv",
      "rtl/stc_frame.sv",
      "rtl/stc_interp.sv",
      "rtl/stc_lane_keep.sv",
      "rtl/stc_servo_in.sv",
      "rtl/stc_slice.sv",
      "rtl/stc_sram_128x64.sv",
      "rtl/stc_sram_256x32.sv",
      "model/macros/fakeram7_128x64.sv",
      "model/macros/fakeram7_256x32.sv",
      "model/stc_model_pkg.sv",
      "tb/hayle_stc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_chan0",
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
      "+test=worst_latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/stc_channel/config.mk",
    "sdc": [
      "constraints/stc_channel_func.sdc",
      "constraints/stc_channel.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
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
