{
  "top": "tx_gso",
  "files": [
    "rtl/gso_sync.sv",
    "rtl/gso_reset_sync.sv",
    "rtl/gso_icg.sv",
    "rtl/gso_sram_256x64.sv",
    "rtl/gso_sram_64x256.sv",
    "rtl/gso_sram_64x28.sv",
    "rtl/gso_regs.sv",
    "rtl/gso_ingress.sv",
    "rtl/gso_walker.sv",
    "rtl/gso_template.sv",
    "rtl/gso_aligner.sv",
    "rtl/gso_payload.sv",
    "rtl/gso_segmenter.sv",
    "rtl/gso_merger.sv",
    "rtl/gso_egress.sv",
    "rtl/tx_gso.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tx_gso_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/tx_gso_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=random +seed=1",
      "+test=short",
      "+test=passwhole",
      "+test=descerr",
      "+test=parity",
      "+test=flags",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reg_cross",
      "+test=passwhole +ready=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tx_gso_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_segment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Towards a Secure and Reliable System, section 4.2"]}
}
