{
  "top": "cls_pipe_large",
  "files": [
    "rtl/cls_clock_gate.sv",
    "rtl/cls_sram_256x64.sv",
    "rtl/cls_sram_256x128.sv",
    "rtl/cls_level.sv",
    "rtl/cls_readback.sv",
    "rtl/cls_update.sv",
    "rtl/cls_pipe.sv",
    "rtl/cls_pipe_large.sv"
  ],
  "inc": [],
  "defines": {
    "CLS_LEVEL_SRAM": "cls_sram_256x128"
  },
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
    "top": "ermera_cls_large_tb",
    "files": [
      "rtl/cls_reset_sync.sv",
      "rtl/cls_row_station.sv",
      "rtl/cls_cfg_decoder.sv",
      "rtl/ermera_cls_large.sv",
      "tb/cls_tb_pkg.sv",
      "tb/cls_large_tb_pkg.sv",
      "tb/cls_large_bench.sv",
      "tb/ermera_cls_large_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cls_vectors_large.hex"
    ],
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=vectors +seed=10",
      "+test=withdraw +seed=11",
      "+test=rows +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cls_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cls_pipe_large/config.mk",
    "sdc": [
      "constraints/cls_pipe_large_func.sdc"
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
