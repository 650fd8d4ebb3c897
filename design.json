{
  "top": "ibuf",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf.sv",
    "rtl/ibuf_apb.sv",
    "rtl/ibuf_arbiter.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_config.sv",
    "rtl/ibuf_config_stage.sv",
    "rtl/ibuf_output.sv",
    "rtl/ibuf_port.sv",
    "rtl/ibuf_read_buffer.sv",
    "rtl/ibuf_reset_sync.sv",
    "rtl/ibuf_rx_isolate.sv",
    "rtl/ibuf_sram_beat.sv",
    "rtl/ibuf_sram_ctrl.sv",
    "rtl/ibuf_store.sv",
    "rtl/ibuf_sync.sv",
    "rtl/port_admission.sv",
    "rtl/port_cdc_fifo.sv",
    "rtl/port_counters.sv",
    "rtl/port_fill_status.sv",
    "rtl/port_packer.sv",
    "rtl/port_rx_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibuf_tb",
    "files": [
      "tb/ibuf_ref_model.sv",
      "tb/ibuf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets_core",
      "+test=resets_rx",
      "+test=resets_apb",
      "+test=short_frames",
      "+test=two_stored",
      "+test=admission",
      "+test=apb",
      "+test=idle",
      "+test=cases",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ibuf_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "ibuf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ibuf.sdc"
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
