{
  "top": "cls_pipe",
  "files": [
    "build/eco1/rtl/cls_clock_gate.sv",
    "build/eco1/rtl/cls_sram_256x64.sv",
    "build/eco1/rtl/cls_level.sv",
    "build/eco1/rtl/cls_readback.sv",
    "build/eco1/rtl/cls_update.sv",
    "build/eco1/rtl/cls_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ermera_cls_tb",
    "files": [
      "build/eco1/rtl/cls_reset_sync.sv",
      "build/eco1/rtl/cls_row_station.sv",
      "build/eco1/rtl/cls_cfg_decoder.sv",
      "build/eco1/rtl/ermera_cls.sv",
      "build/eco1/tb/cls_tb_pkg.sv",
      "build/eco1/tb/cls_bench.sv",
      "build/eco1/tb/ermera_cls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cls_vectors_eco1.hex"
    ],
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=withdraw +seed=11",
      "+test=rows +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/model/cls_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cls_pipe/config.mk",
    "sdc": [
      "constraints/cls_pipe_func.sdc"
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
