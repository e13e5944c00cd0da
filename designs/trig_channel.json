{
  "top": "trig_channel",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_hist.sv",
    "rtl/ram_queue.sv",
    "rtl/ring_node.sv",
    "rtl/chan_regs.sv",
    "rtl/chan_input.sv",
    "rtl/chan_compare.sv",
    "rtl/chan_arming.sv",
    "rtl/chan_select.sv",
    "rtl/chan_operand.sv",
    "rtl/chan_interp.sv",
    "rtl/chan_record.sv",
    "rtl/chan_queue.sv",
    "rtl/chan_xpath.sv",
    "rtl/chan_window.sv",
    "rtl/chan_update.sv",
    "rtl/chan_search.sv",
    "rtl/chan_band.sv",
    "rtl/chan_hist.sv",
    "rtl/trig_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "channel_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=record_queue +plan",
      "+test=credit_return +plan",
      "+test=bank_boundary +channel=1",
      "+test=band_load +channel=2",
      "+test=lane_lock",
      "+test=core_reset",
      "+test=glitch_triangle +channel=1",
      "+test=window_change",
      "+test=timebase +channel=2",
      "+test=qualify +channel=1",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trig_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trig_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
