{
  "top": "cmc",
  "files": [
    "build/eco/src/rtl/cmc_sram_128x64.sv",
    "build/eco/src/rtl/cmc_sram_256x128.sv",
    "build/eco/src/rtl/cmc_sram_256x32.sv",
    "build/eco/src/rtl/cmc_sram_64x256.sv",
    "build/eco/src/rtl/cmc_clock_gate.sv",
    "build/eco/src/rtl/cmc_station.sv",
    "build/eco/src/rtl/cmc_sector_queue.sv",
    "build/eco/src/rtl/cmc_wq.sv",
    "build/eco/src/rtl/cmc_rq.sv",
    "build/eco/src/rtl/cmc_packer.sv",
    "build/eco/src/rtl/cmc_expander.sv",
    "build/eco/src/rtl/cmc_dram_port.sv",
    "build/eco/src/rtl/cmc_xbar_pipe.sv",
    "build/eco/src/rtl/cmc_cfg.sv",
    "build/eco/src/rtl/cmc_l2_port.sv",
    "build/eco/src/rtl/cmc_meta_bank.sv",
    "build/eco/src/rtl/cmc_merge.sv",
    "build/eco/src/rtl/cmc_dispatch.sv",
    "build/eco/src/rtl/cmc.sv"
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
      "build/eco/src/tb/cmc_tb_pkg.sv",
      "build/eco/src/tb/cmc_tb_model.sv",
      "build/eco/src/tb/cmc_tb.sv"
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
      "+test=random +seed=12",
      "+test=encode",
      "+test=workload +encode_disable=123"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/cmc_model.py",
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
