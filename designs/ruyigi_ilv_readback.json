{
  "top": "ruyigi_ilv",
  "files": [
    "build/readback/src/rtl/ilv_pkg.sv",
    "build/readback/src/rtl/ilv_clkgate.sv",
    "build/readback/src/rtl/ilv_sram.sv",
    "build/readback/src/rtl/pt_in.sv",
    "build/readback/src/rtl/pt_cls.sv",
    "build/readback/src/rtl/pt_scl.sv",
    "build/readback/src/rtl/pt_wr.sv",
    "build/readback/src/rtl/pt_rd.sv",
    "build/readback/src/rtl/pt_ct.sv",
    "build/readback/src/rtl/pt_out.sv",
    "build/readback/src/rtl/ilv_part.sv",
    "build/readback/src/rtl/spn_in.sv",
    "build/readback/src/rtl/spn_cfg.sv",
    "build/readback/src/rtl/spn_rot.sv",
    "build/readback/src/rtl/spn_relay.sv",
    "build/readback/src/rtl/ruyigi_ilv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ruyigi_ilv_tb",
    "files": [
      "build/readback/src/tb/ilv_model_pkg.sv",
      "build/readback/src/tb/ruyigi_ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=lanemap_gap",
      "+test=faults",
      "+test=pattern",
      "+test=reset",
      "+test=mix",
      "+test=lookup",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=gaps +seed=3",
      "+test=readback"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/readback/src/tb/ilv_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "ilv_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ruyigi_ilv/config.mk",
    "sdc": [
      "sdc/ruyigi_ilv.func.sdc",
      "sdc/ruyigi_ilv.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
