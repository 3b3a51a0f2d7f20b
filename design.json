{
  "top": "fqs",
  "files": [
    "rtl/fqs_pkg.sv",
    "rtl/fqs_sync.sv",
    "rtl/fqs_reset_sync.sv",
    "rtl/fqs_clock_gate.sv",
    "rtl/fqs_sram_256x128.sv",
    "rtl/fqs_sram_256x64.sv",
    "rtl/fqs_rf_128x64.sv",
    "rtl/fqs_tap.sv",
    "rtl/fqs_mbist.sv",
    "rtl/fqs_apb.sv",
    "rtl/fqs_enq.sv",
    "rtl/fqs_pool.sv",
    "rtl/fqs_deq.sv",
    "rtl/fqs_link_mem.sv",
    "rtl/fqs_free_map.sv",
    "rtl/fqs_evict.sv",
    "rtl/fqs_flow_state.sv",
    "rtl/fqs_drr.sv",
    "rtl/fqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fqs_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "model/fqs_model.sv",
      "tb/fqs_tb.sv",
      "tb/memories/fakeram_256x128.sv",
      "tb/memories/fakeram_256x64.sv",
      "tb/memories/fakeregfile_128x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=scan_hold +seed=5",
      "+test=directed",
      "+test=aging",
      "+test=resets",
      "+test=apb",
      "+test=mbist",
      "+test=mbist +mbist_fault=u_bank0_hdr0,u_bank0_hdr1,u_bank0_hdr2,u_bank0_hdr3,u_bank0_desc,u_bank1_hdr0,u_bank1_hdr1,u_bank1_hdr2,u_bank1_hdr3,u_bank1_desc,u_copy_deq,u_copy_evict"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fqs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
