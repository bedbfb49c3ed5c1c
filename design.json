{
  "top": "kemenche_gdm",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2c_64x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_deskew.sv",
    "rtl/otu_framer.sv",
    "rtl/gmp_demap.sv",
    "rtl/resize_ctrl.sv",
    "rtl/odu_deframer.sv",
    "rtl/gfp_delineator.sv",
    "rtl/queue_writer.sv",
    "rtl/queue_reader.sv",
    "rtl/reg_ring.sv",
    "rtl/reg_file.sv",
    "rtl/pass_through.sv",
    "rtl/kemenche_gdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.2893,
      "target_ns": 2.2893
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.2893,
      "target_ns": 2.2893
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.2893,
      "target_ns": 2.2893
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.2893,
      "target_ns": 2.2893
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kemenche_gdm_tb",
    "files": [
      "tb/kemenche_tb_pkg.sv",
      "tb/kemenche_gdm_tb.sv",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram7_256x32.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_lane0_first",
      "+test=skew_lane3_first",
      "+test=resize",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=framer",
      "+test=gfp",
      "+test=queues",
      "+test=standard"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kemenche_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kemenche_gdm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.709",
      "ITU-T G.7041",
      "ITU-T G.7044",
      "IEEE 802.1Q"
    ]
  }
}
