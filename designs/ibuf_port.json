{
  "top": "ibuf_port",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_port.sv",
    "rtl/ibuf_reset_sync.sv",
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
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibuf_tb",
    "files": [
      "rtl/ibuf.sv",
      "rtl/ibuf_apb.sv",
      "rtl/ibuf_arbiter.sv",
      "rtl/ibuf_config.sv",
      "rtl/ibuf_config_stage.sv",
      "rtl/ibuf_output.sv",
      "rtl/ibuf_read_buffer.sv",
      "rtl/ibuf_rx_isolate.sv",
      "rtl/ibuf_sram_beat.sv",
      "rtl/ibuf_sram_ctrl.sv",
      "rtl/ibuf_store.sv",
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
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ibuf_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ibuf_port.sdc"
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
