{
  "top": "lex_engine",
  "files": [
    "rtl/lex_pkg.sv",
    "rtl/lex_sync.sv",
    "rtl/lex_rst_sync.sv",
    "rtl/lex_icg.sv",
    "rtl/lex_clamp.sv",
    "rtl/lex_sram_256x128.sv",
    "rtl/lex_sram_256x64.sv",
    "rtl/lex_sram_rf128x64.sv",
    "rtl/lex_count.sv",
    "rtl/lex_round_robin.sv",
    "rtl/lex_crc_sum.sv",
    "rtl/lex_prbs.sv",
    "rtl/lex_tag_find.sv",
    "rtl/lex_seq.sv",
    "rtl/lex_tx.sv",
    "rtl/lex_fault.sv",
    "rtl/lex_replay.sv",
    "rtl/lex_rx.sv",
    "rtl/lex_chk.sv",
    "rtl/lex_core.sv",
    "rtl/lex_csr.sv",
    "rtl/lex_aomem.sv",
    "rtl/lex_pwr.sv",
    "rtl/lex_iso.sv",
    "rtl/lex_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_link", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "link_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lex_tb",
    "files": ["tb/lex_tb_pkg.sv", "tb/lex_apb_master.sv", "tb/lex_phy_monitor.sv", "tb/lex_partner.sv", "tb/lex_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=module",
      "+test=link",
      "+test=checker",
      "+test=power",
      "+test=clocks",
      "+test=resets",
      "+test=restart",
      "+test=registers",
      "+test=scripts",
      "+test=protocol",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lex.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Pseudo-random Binary Sequence (PRBS) Generator"]}
}
