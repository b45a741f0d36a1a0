{
  "top": "scb_slice",
  "files": [
    "rtl/scb_icg.v",
    "rtl/scb_sync.v",
    "rtl/scb_reset_sync.v",
    "rtl/scb_async_fifo.v",
    "rtl/scb_fifo.v",
    "rtl/scb_rr_arb.v",
    "rtl/scb_sram_tag.v",
    "rtl/scb_sram_data.v",
    "rtl/scb_rf_mshr.v",
    "rtl/scb_rf_sub.v",
    "rtl/scb_subentry.v",
    "rtl/scb_mshr.v",
    "rtl/scb_bank.v",
    "rtl/scb_req_port.v",
    "rtl/scb_req_xbar.v",
    "rtl/scb_resp_xbar.v",
    "rtl/scb_cfg.v",
    "rtl/scb_axi_rd.v",
    "rtl/scb_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scb_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_R.v",
      "models/fakeram7_128x64.v",
      "models/fakeram7_256x256.v",
      "models/fakeregfile_32x46.v",
      "models/fakeregfile_64x64.v",
      "tb/scb_ref.sv",
      "tb/scb_fabric.sv",
      "tb/scb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quadrant",
      "+test=latency",
      "+test=miss",
      "+test=displace",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=axi",
      "+test=starve",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/scb_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scb_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepts_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Non-blocking caches and MSHRs",
      "Cuckoo-hashed MSHRs for FPGA accelerators"
    ]
  }
}