{
  "top": "ibuf",
  "files": [
    "build/eco/src/rtl/ibuf_pkg.sv",
    "build/eco/src/rtl/ibuf.sv",
    "build/eco/src/rtl/ibuf_apb.sv",
    "build/eco/src/rtl/ibuf_arbiter.sv",
    "build/eco/src/rtl/ibuf_clock_gate.sv",
    "build/eco/src/rtl/ibuf_config.sv",
    "build/eco/src/rtl/ibuf_config_stage.sv",
    "build/eco/src/rtl/ibuf_output.sv",
    "build/eco/src/rtl/ibuf_port.sv",
    "build/eco/src/rtl/ibuf_read_buffer.sv",
    "build/eco/src/rtl/ibuf_reset_sync.sv",
    "build/eco/src/rtl/ibuf_sram_beat.sv",
    "build/eco/src/rtl/ibuf_sram_ctrl.sv",
    "build/eco/src/rtl/ibuf_store.sv",
    "build/eco/src/rtl/ibuf_sync.sv",
    "build/eco/src/rtl/port_admission.sv",
    "build/eco/src/rtl/port_cdc_fifo.sv",
    "build/eco/src/rtl/port_counters.sv",
    "build/eco/src/rtl/port_fill_status.sv",
    "build/eco/src/rtl/port_packer.sv",
    "build/eco/src/rtl/port_rx_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/ibuf_ref_model.sv",
      "build/eco/src/tb/ibuf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/tb/ibuf_ref_model.sv",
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
