{
  "top": "fpc",
  "files": [
    "rtl/fpc_size.sv",
    "rtl/fpc_pkg.sv",
    "rtl/fpc_sync.sv",
    "rtl/fpc_clock_gate.sv",
    "rtl/fpc_sram_sp_256x128.sv",
    "rtl/fpc_sram_1r1w_128x64.sv",
    "rtl/fpc_lane.sv",
    "rtl/fpc_round.sv",
    "rtl/fpc_ingest.sv",
    "rtl/fpc_retire.sv",
    "rtl/fpc_compare.sv",
    "rtl/fpc_regs.sv",
    "rtl/fpc_cfg_port.sv",
    "rtl/fpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fpc_tb",
    "files": [
      "tb/fpc_tb_pkg.sv",
      "tb/fpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=specials",
      "+test=fma_far",
      "+test=dot_wide",
      "+test=random",
      "+test=random +seed=2 +tags=12 +gaps=35",
      "+test=pairing",
      "+test=malformed",
      "+test=core_reset +cfg_period_ns=10.07",
      "+test=cfg_reset",
      "+test=registers",
      "+test=isolated",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fpc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kann eine sp\u00e4te Rundung die FP32-Akkumulation ersetzen? (Hardware research report)"
    ]
  }
}
