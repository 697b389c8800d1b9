{
  "top": "cmc",
  "files": [
    "rtl/cmc_sram_128x64.sv",
    "rtl/cmc_sram_256x128.sv",
    "rtl/cmc_sram_256x32.sv",
    "rtl/cmc_sram_64x256.sv",
    "rtl/cmc_clock_gate.sv",
    "rtl/cmc_station.sv",
    "rtl/cmc_sector_queue.sv",
    "rtl/cmc_wq.sv",
    "rtl/cmc_rq.sv",
    "rtl/cmc_packer.sv",
    "rtl/cmc_expander.sv",
    "rtl/cmc_dram_port.sv",
    "rtl/cmc_xbar_pipe.sv",
    "rtl/cmc_cfg.sv",
    "rtl/cmc_l2_port.sv",
    "rtl/cmc_meta_bank.sv",
    "rtl/cmc_merge.sv",
    "rtl/cmc_dispatch.sv",
    "rtl/cmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmc_tb",
    "files": [
      "tb/cmc_tb_pkg.sv",
      "tb/cmc_tb_model.sv",
      "tb/cmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial +seed=2",
      "+test=config",
      "+test=backpressure +seed=3",
      "+test=reset +seed=4",
      "+test=review",
      "+test=merge",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cmc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cmc_func.sdc"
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
