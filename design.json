{
  "top": "mstg",
  "files": [
    "rtl/mstg_sync.sv",
    "rtl/mstg_reset_sync.sv",
    "rtl/mstg_clock_gate.sv",
    "rtl/mstg_async_fifo.sv",
    "rtl/mstg_handshake.sv",
    "rtl/mstg_tile_ram.sv",
    "rtl/mstg_queue_ram.sv",
    "rtl/mstg_sdp_ram.sv",
    "rtl/mstg_host_if.sv",
    "rtl/mstg_revision_bit.sv",
    "rtl/mstg_cfg.sv",
    "rtl/mstg_stream.sv",
    "rtl/mstg_gate_ctl.sv",
    "rtl/mstg_slot_mux.sv",
    "rtl/mstg_phy_port.sv",
    "rtl/mstg_sdp.sv",
    "rtl/mstg_sideband.sv",
    "rtl/mstg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.825,
      "target_ns": 0.825
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "auxclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "auxclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mstg_tb",
    "files": [
      "model/mstg_model_pkg.sv",
      "tb/mstg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_lclk",
      "+test=reset_hclk",
      "+test=reset_aux",
      "+test=reset_min",
      "+test=gates",
      "+test=swap",
      "+test=malformed",
      "+test=sideband",
      "+test=bpc",
      "+test=strobe_gaps",
      "+test=sdp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mstg_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/mstg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": 77.57
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
